# Cobalt-WME sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the 50,000 placed instances of the estimate

[limits]
ir_drop_pct = 2.4                 # 3% per rail at 1.25 x the workload's power; static drop scales with current

[routing]
top_layer = "M7"                  # M8 and M9 carry power only

[timing]
max_delay_ns = 1.0                # core and AHB crossings and asynchronous resets

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "test_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Ports

[[timing.port]]
name = "ts_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ts_out_*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_h*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_rst_n"                # HRESETn: released synchronously to ahb_clk, an AHB-Lite input
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                        # clocks, resets and static test inputs
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput, from the workload run of the testbench

[[goal]]
figure = "bench_latency_cycles"   # FIGURE latency_cycles: every beat's delay from TS in to TS out
min = 4096
max = 4096

[[goal]]
figure = "bench_lane_code_words_per_kcycle"   # FIGURE lane_code_words_per_kcycle: slowest lane, cycles with input and room
min = 1000

# Outline, fixed at RTL freeze from the three-lane netlist: 3:2 at 52% utilization, 265.68 x 177.12 um

[[goal]]
figure = "die_area_um2"
min = 47057
max = 47058
