# ============================================================================
# func.sdc : functional mode constraints, units ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 -waveform {0 500}  [get_ports core_clk]
create_clock -name ahb_clk  -period 2000 -waveform {0 1000} [get_ports ahb_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks ahb_clk]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the clock selects pass core_clk and ahb_clk
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take functional data and clock gates follow their enables
set_case_analysis 0 [get_ports test_scan_en]
# Functional mode: the shift clocks are stopped low
set_case_analysis 0 [get_ports {test_clk0 test_clk1 test_clk2 test_clk3}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only (0.7 V, 25 C). At the slow corner their arcs
# are derated late by 50% because ASAP7 cells slow by 1.4 to 1.55 times from
# TT to SS, and by 10% at the other corners.
set sram_role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set sram_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set sram_role $::env(SIGNOFF_ROLE)
}
set sram_late [expr {$sram_role eq "slow" ? 1.50 : 1.10}]
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90       $sram_cells
set_timing_derate -late  -cell_delay $sram_late $sram_cells

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# TS in and TS out (core_clk)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival core_clk]
set ts_inputs [get_ports {ts_in_tdata[*] ts_in_tvalid ts_in_tlast}]
set ts_outputs [get_ports {ts_out_tdata[*] ts_out_tvalid ts_out_tlast}]

set_input_delay  {*}$core_edge -max 400 $ts_inputs
set_input_delay  {*}$core_edge -min 0   $ts_inputs
set_output_delay {*}$core_edge -max 400 [get_ports ts_in_tready]
set_output_delay {*}$core_edge -min 0   [get_ports ts_in_tready]
set_output_delay {*}$core_edge -max 450 $ts_outputs
set_output_delay {*}$core_edge -min 0   $ts_outputs

# ----------------------------------------------------------------------------
# AHB-Lite (ahb_clk)
# ----------------------------------------------------------------------------
set ahb_edge [at_mean_arrival ahb_clk]
# HRESETn is released synchronously to ahb_clk and resets the bus-facing
# registers directly, so it is timed as an AHB input. At the reset
# synchronizer this gives its release recovery and removal checks.
set ahb_inputs [get_ports {ahb_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$ahb_edge -max 1000 $ahb_inputs
set_input_delay  {*}$ahb_edge -min 0    $ahb_inputs
set_output_delay {*}$ahb_edge -max 1000 $ahb_outputs
set_output_delay {*}$ahb_edge -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports and core reset
# ----------------------------------------------------------------------------
# These ports have no budget in the functional mode. The scan ports carry
# nothing there, and core_rst_n is asynchronous. Each gets a zero delay so
# that its paths stay timed, and a bound of one core period in place of a
# budget.
set idle_inputs [get_ports {test_scan_in[*] core_rst_n}]
set idle_outputs [get_ports {test_scan_out[*]}]

set_input_delay  {*}$core_edge 0 $idle_inputs
set_output_delay {*}$core_edge 0 $idle_outputs

# ----------------------------------------------------------------------------
# Asynchronous and idle paths
# ----------------------------------------------------------------------------
# core_rst_n reaches only the first stage of its synchronizer, and
# test_scan_en holds every scan flop on its D input, so these paths are
# bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from $idle_inputs
# No receiver samples test_scan_out in the functional mode, so its paths are bounded to one core period
set_max_delay 1000 -ignore_clock_latency -to $idle_outputs
# core_rst_n has no clock and the scan ports carry nothing, so a hold check on these paths means nothing
set_false_path -hold -from $idle_inputs
# test_scan_out is not sampled in the functional mode, so it has no hold requirement
set_false_path -hold -to $idle_outputs

# The domains meet only through four-phase handshakes on two-stage
# synchronizers, so each crossing is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# Handshake data is held stable by the sender while the request crosses
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# Crossing paths into ahb_clk: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# Crossing paths into core_clk: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
