# ============================================================================
# detailed_route.tcl : detailed route on M2 to M7
# ============================================================================
source flow/settings.tcl
source flow/scenes.tcl
source flow/reports.tcl

read_db $::env(GLOBAL_ROUTE_DB)
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set out_dir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock_layer-$max_signal
detailed_route -bottom_routing_layer $min_signal -top_routing_layer $max_signal \
  -via_in_pin_bottom_layer $pin_via_layer -via_in_pin_top_layer $pin_via_layer \
  -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# Saved before extraction, which drops the router's patches
write_db $out_dir/route.odb

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
stage_reports $out_dir route
report_wire_length -summary > $out_dir/route.wires.rpt
