# ============================================================================
# global_route.tcl : global route, timing repair on its wires
# ============================================================================
source flow/settings.tcl
source flow/scenes.tcl
source flow/reports.tcl

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set out_dir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock_layer-$max_signal
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# Every net across the keep-out must use M6 or M7, where no pin needs access,
# so those layers keep their whole capacity over it and its ring. The gcells
# on its edge have only part of their tracks below M6.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([ord::dbu_to_microns [$box getDX]] - $keepout_size) > 0.01} continue
  set region [list [expr {[ord::dbu_to_microns [$box xMin]] - $keepout_halo}] \
                   [expr {[ord::dbu_to_microns [$box yMin]] - $keepout_halo}] \
                   [expr {[ord::dbu_to_microns [$box xMax]] + $keepout_halo}] \
                   [expr {[ord::dbu_to_microns [$box yMax]] + $keepout_halo}]]
  foreach layer $keepout_open_layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0
  }
}

# The banks' nets leave the channel mouths southwards and then turn onto
# M4 in a band below the bank row, where the first route of run 15 left one
# M4 edge over. M4 keeps its whole capacity in that band, from one channel
# width west of the banks to the core's east edge.
set bank_fan_out 50.0
set bank_x0 {}
set bank_y0 {}
foreach inst [$block getInsts] {
  if {![string match "u_delay_buffer/*" [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  if {$bank_x0 eq {} || $x < $bank_x0} { set bank_x0 $x }
  if {$bank_y0 eq {} || $y < $bank_y0} { set bank_y0 $y }
}
if {$bank_x0 eq {}} {
  error "global route: no delay-buffer bank found"
}
set core_x1 [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set_global_routing_region_adjustment \
  [list [expr {$bank_x0 - $bank_channel}] [expr {$bank_y0 - $bank_fan_out}] $core_x1 $bank_y0] \
  -layer M4 -adjustment 0

# Fails the stage on any overflow left in the router's final table
proc check_overflow {route_log report} {
  set out [open $report w]
  puts $out $route_log
  close $out
  if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    error "global route: no congestion table in its output, see $report"
  }
  if {$overflow > 0} {
    error "global route: $overflow tracks overflow, see $report"
  }
}

# ----------------------------------------------------------------------------
# Route, then repair on the routed wires
# ----------------------------------------------------------------------------
tee -variable route_log [list global_route -congestion_iterations 100 -verbose -congestion_report_file $out_dir/congestion_places.rpt]
check_overflow $route_log $out_dir/congestion_first.rpt
estimate_parasitics -global_routing
stage_reports $out_dir global_route_first

global_route -start_incremental
# The hold delay cells are weak, so only hold repair may use them: design
# and setup repair once drove 13 loads from one (runs/run15.rst section 5).
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect
tee -variable route_log {global_route -end_incremental -verbose}
check_overflow $route_log $out_dir/congestion.rpt

estimate_parasitics -global_routing
stage_reports $out_dir global_route
write_guides $out_dir/route.guide
write_db $out_dir/global_route.odb
