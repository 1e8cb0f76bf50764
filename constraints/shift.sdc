# ============================================================================
# shift.sdc : scan shift mode constraints, units ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# One source in four phases 1250 ps apart, which caps the peak shift current.
# Paths between phase groups are timed as synchronous.
create_clock -name test_clk0 -period 5000 -waveform {0 2500}    [get_ports test_clk0]
create_clock -name test_clk1 -period 5000 -waveform {1250 3750} [get_ports test_clk1]
create_clock -name test_clk2 -period 5000 -waveform {2500 5000} [get_ports test_clk2]
create_clock -name test_clk3 -period 5000 -waveform {3750 6250} [get_ports test_clk3]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: the clock selects pass test_clk0 to test_clk3 and hold the reset synchronizers released
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take scan data, clock gates are open and SRAM enables are held low
set_case_analysis 1 [get_ports test_scan_en]
# Shift mode: the functional clocks are stopped low
set_case_analysis 0 [get_ports {core_clk ahb_clk}]
# Shift mode: both resets are held released
set_case_analysis 1 [get_ports {core_rst_n ahb_rst_n}]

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
# Scan ports (test_clk0 to test_clk3)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Chain k shifts on test_clk(k/4)
for {set phase 0} {$phase < 4} {incr phase} {
  set test_edge [at_mean_arrival test_clk$phase]
  set first [expr {4 * $phase}]
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain < $first + 4} {incr chain} {
    lappend scan_inputs "test_scan_in\[$chain\]"
    lappend scan_outputs "test_scan_out\[$chain\]"
  }

  set_input_delay  {*}$test_edge -max 2000 [get_ports $scan_inputs]
  set_input_delay  {*}$test_edge -min 0    [get_ports $scan_inputs]
  set_output_delay {*}$test_edge -max 2000 [get_ports $scan_outputs]
  set_output_delay {*}$test_edge -min 0    [get_ports $scan_outputs]
}

# ----------------------------------------------------------------------------
# Functional data in shift
# ----------------------------------------------------------------------------
# test_scan_en selects the scan input of every scan flop during shift, so the
# functional data pins capture nothing. The library's checks on D do not
# depend on SE, so these paths would be timed across the phases 1.25 ns
# apart. They are bounded to one core period instead, which the functional
# mode asks of the same paths.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set functional_data [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
set_max_delay 1000 -ignore_clock_latency -to $functional_data
# Nothing is captured on D during shift, so these paths have no hold requirement
set_false_path -hold -to $functional_data

# ----------------------------------------------------------------------------
# Functional ports in shift
# ----------------------------------------------------------------------------
# Functional ports have no budget in shift. During shift every flop takes
# its scan input, so nothing that enters on a functional input is captured,
# and the tester ignores the functional outputs. Each gets a zero delay
# against test_clk0, so that its paths stay timed, and a bound of one core
# period in place of a budget, the longest bound that the limits allow.
set first_edge [at_mean_arrival test_clk0]
set idle_inputs [get_ports {ts_in_tdata[*] ts_in_tvalid ts_in_tlast ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set idle_outputs [get_ports {ts_in_tready ahb_hreadyout ahb_hresp ahb_hrdata[*] ts_out_tdata[*] ts_out_tvalid ts_out_tlast}]

set_input_delay  {*}$first_edge 0 $idle_inputs
set_output_delay {*}$first_edge 0 $idle_outputs

# Nothing on a functional input is captured during shift, so these paths are bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from $idle_inputs
# The tester ignores the functional outputs during shift, so these paths are bounded to one core period
set_max_delay 1000 -ignore_clock_latency -to $idle_outputs
# Neither end is sampled during shift, so a hold check on these paths means nothing
set_false_path -hold -from $idle_inputs
# The functional outputs are not sampled during shift, so they have no hold requirement
set_false_path -hold -to $idle_outputs
