# ============================================================================
# final.tcl : filler, checks and the final database
# ============================================================================
source flow/settings.tcl
source flow/scenes.tcl
source flow/reports.tcl

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set out_dir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Filler and supplies
# ----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
# From M1 up, so that the router's vias on the cells' pins are checked too
detailed_route -check_only -bottom_routing_layer $pin_via_layer -top_routing_layer $max_signal \
  -output_drc $out_dir/final_drc.rpt

write_db $out_dir/final.odb

# ----------------------------------------------------------------------------
# Timing, power and drop on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
stage_reports $out_dir final
report_clock_skew > $out_dir/final.skew.rpt
report_clock_latency >> $out_dir/final.skew.rpt
source flow/bumps.tcl
