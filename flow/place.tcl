# ============================================================================
# place.tcl : scan insertion and global placement with timing at SS
# ============================================================================
source flow/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl
source flow/reports.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal-$max_signal
set out_dir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap
global_connect

# ----------------------------------------------------------------------------
# First placement, for the chain order
# ----------------------------------------------------------------------------
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Chains and scan enable tree
# ----------------------------------------------------------------------------
scan_stitch $out_dir/scan.rpt
scan_enable_tree
global_connect

# ----------------------------------------------------------------------------
# Placement with timing at SS
# ----------------------------------------------------------------------------
global_placement -timing_driven -skip_initial_place -density $place_density
write_def $out_dir/global_place.def

# Every port that switches gets a buffer of its own beside it
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin

# Placement alone left the decoder loop of one lane 85 ps short in run 17,
# and the loop must meet before the tree is built
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Supplies and timing checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
check_setup -verbose > $out_dir/check_setup.rpt
stage_reports $out_dir place

write_db  $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The router lists overflowing gcells only where there are some, so its
# usage table by layer is kept as well, together with the crowded places.
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock_layer-$max_signal
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
tee -file $out_dir/congestion.rpt {global_route -allow_congestion -verbose}
congestion_places $out_dir/congestion_places.rpt

# ----------------------------------------------------------------------------
# Bumps and static drop
# ----------------------------------------------------------------------------
source flow/bumps.tcl
