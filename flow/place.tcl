# ============================================================================
# place.tcl : scan insertion and global placement with timing at SS
# ============================================================================
source flow/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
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

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Supplies and timing checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out_dir/paths_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out_dir/paths_hold.rpt
report_worst_slack -max > $out_dir/summary.rpt
report_tns >> $out_dir/summary.rpt
report_design_area >> $out_dir/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
check_setup -verbose > $out_dir/check_setup.rpt

write_db  $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
