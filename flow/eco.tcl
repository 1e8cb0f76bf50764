# ============================================================================
# eco.tcl : last timing repair on the routed database
# ============================================================================
source flow/settings.tcl
source flow/scenes.tcl
source flow/reports.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $min_signal-$max_signal -clock $min_clock_layer-$max_signal
set out_dir $::env(OUT_DIR)

set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
stage_reports $out_dir eco_before

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
sta::with_output_to_variable found [list report_check_types -max_slew -max_capacitance -violators]
set electrical [expr {[string trim $found] ne ""}]
puts [format "eco: setup %.1f ps, hold %.1f ps, slew or load violations: %s" $setup $hold \
  [expr {$electrical ? "yes" : "none"}]]

# ----------------------------------------------------------------------------
# Repair rounds, each routed and extracted again
# ----------------------------------------------------------------------------
# With no setup, hold or design-rule violation left, no round runs and the
# database is saved as it came. Setup misses beyond eco_reach are for the
# RTL, not for an ECO. Setup is then aimed a whole period low, so that the
# rounds leave it alone and mend only hold and the design rules.
set setup_aim 0
set setup_open [expr {$setup < 0}]
if {$setup < -$eco_reach} {
  set setup_aim -1000
  set setup_open 0
  puts "eco: setup misses by more than $eco_reach ps, so only hold and design rules are repaired"
}
if {$setup_open || $hold < 0 || $electrical} {
  repair_routed $eco_rounds $setup_aim 0 $rules $route_bottom $max_signal \
    [list -slew_margin $design_slew_margin -cap_margin $design_cap_margin]
}

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
# Detailed route can end with a few violations after its last round (two in
# run 19). They are mended here on the routed database, and the count left
# goes to the stage's log and to eco_drc.rpt.
set left [mend_route_violations]
puts "eco: router violations left: $left"
set report [open $out_dir/eco_drc.rpt w]
puts $report "router violations left: $left"
close $report

# Saved before extraction, which drops the router's patches
write_db $out_dir/eco.odb
extract_parasitics -ext_model_file $rules -for_timing
stage_reports $out_dir eco
