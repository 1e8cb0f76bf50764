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
# With no setup or design-rule violation left and hold above its margin, no
# round runs and the database is saved as it came. Setup misses beyond eco_reach are for the
# RTL, not for an ECO. Setup is then aimed a whole period low, so that the
# rounds leave it alone and mend only hold and the design rules.
set setup_aim 0
set setup_open [expr {$setup < 0}]
if {$setup < -$eco_reach} {
  set setup_aim -1000
  set setup_open 0
  puts "eco: setup misses by more than $eco_reach ps, so only hold and design rules are repaired"
}
if {$setup_open || $hold < $eco_hold_margin || $electrical} {
  repair_routed $eco_rounds $setup_aim $eco_hold_margin $rules $min_signal $max_signal \
    [list -slew_margin $design_slew_margin -cap_margin $design_cap_margin] $pin_via_layer
}

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
# Detailed route can end with a few violations where more nets meet than
# the tracks take (two in run 19), and routing their nets again in place
# left four. The cells on each violation's nets within eco_drc_reach of it are
# moved by legalization with padding, with every other cell locked, and
# their nets are routed again.
set markers {}
set names {}
set report [open $::env(ROUTE_DRC)]
foreach line [split [read $report] \n] {
  if {[regexp {srcs:(.*)} $line -> sources]} {
    set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
  }
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    lappend markers [list $x0 $y0 $x1 $y1 $names]
  }
}
close $report

set block [ord::get_db_block]
set moved {}
foreach marker $markers {
  lassign $marker x0 y0 x1 y1 names
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name of a router violation" }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      if {[ord::dbu_to_microns [$box xMax]] < $x0 - $eco_drc_reach || [ord::dbu_to_microns [$box xMin]] > $x1 + $eco_drc_reach
          || [ord::dbu_to_microns [$box yMax]] < $y0 - $eco_drc_reach || [ord::dbu_to_microns [$box yMin]] > $y1 + $eco_drc_reach} continue
      dict set moved [$inst getName] $inst
    }
  }
}
puts "eco: [llength $markers] router violations, [dict size $moved] cells to move"

if {[dict size $moved] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [dict keys $moved] -left $eco_drc_padding -right $eco_drc_padding
  detailed_placement
  set_placement_padding -instances [dict keys $moved] -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  global_route -start_incremental
  foreach inst [dict values $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_signal -top_routing_layer $max_signal \
    -via_in_pin_bottom_layer $pin_via_layer -via_in_pin_top_layer $pin_via_layer \
    -output_drc $out_dir/eco_drc.rpt -verbose 1
} else {
  file copy -force $::env(ROUTE_DRC) $out_dir/eco_drc.rpt
}
set report [open $out_dir/eco_drc.rpt]
puts "eco: router violations left: [regexp -all {violation type} [read $report]]"
close $report

# Saved before extraction, which drops the router's patches
write_db $out_dir/eco.odb
extract_parasitics -ext_model_file $rules -for_timing
stage_reports $out_dir eco
