# ============================================================================
# cts.tcl : clock trees of both modes and repair at SS and FF
# ============================================================================
source flow/settings.tcl
source flow/scenes.tcl
source flow/reports.tcl

read_db $::env(PLACE_DB)
read_modes
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $min_signal-$max_signal
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]

# The tree's wires run on M4 and above, so they are estimated with the values
# of M5 in place of the platform's 51 ohm/um, which belongs to the lowest
# layers.
set_wire_rc -clock -layer $clock_layer

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# before the registers. Their clock pins are taken off here and joined to a
# leaf of the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# core_clk enters once and fans out to the four group selects, so the four
# group trees are built and balanced from that one port. The shift clocks
# share the trees behind the selects.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr

# ----------------------------------------------------------------------------
# SRAM clock pins onto the nearest register leaf
# ----------------------------------------------------------------------------
proc clock_leaves {net leaves_name} {
  upvar $leaves_name leaves
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      dict set leaves $net 1
      continue
    }
    if {![regexp {^(BUF|INV|CLKBUF)} [$master getName]]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { clock_leaves [$pin getNet] leaves }
    }
  }
}

dict for {name root} $sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  set leaves {}
  clock_leaves $root leaves
  lassign [$pin getAvgXY] found pin_x pin_y
  set best $root
  set best_distance inf
  foreach leaf [dict keys $leaves] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $pin connect $best
  puts [format "cts: %s clock on %s, driver %.1f um away" $name [$best getName] \
    [expr {$best_distance == inf ? 0.0 : [ord::dbu_to_microns [expr {int($best_distance)}]]}]]
}

# A bank far from its unit's registers hangs on a long leaf wire, which gets
# buffers here
repair_clock_nets

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The constraints give port delays from the mean clock arrival at the port
# registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew > $out_dir/cts.skew.rpt
report_clock_latency >> $out_dir/cts.skew.rpt

# ----------------------------------------------------------------------------
# Repair: design rules, setup at SS, hold at SS and FF in both modes
# ----------------------------------------------------------------------------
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

estimate_parasitics -placement
report_clock_skew >> $out_dir/cts.skew.rpt
stage_reports $out_dir cts

write_db  $out_dir/cts.odb
