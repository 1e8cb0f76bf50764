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
# SRAM clock gates off the tree
# ----------------------------------------------------------------------------
# Each SRAM is clocked through a gate of its own. The tree builder would put
# the macros on a tree of their own behind the gates, clocked well before the
# registers, so the gates' clock pins are taken off here and hung on the
# register tree once it stands. The net from each gate to its macro stays.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate [$driver getInst]
  set gate_clock [$gate findITerm CLK]
  dict set sram_clocks [$inst getName] [list [$gate_clock getNet] $gate]
  $gate_clock disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# core_clk enters once and fans out to the four group selects, so the four
# group trees are built and balanced from that one port. The shift clocks
# share the trees behind the selects.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr \
  -max_sink_slew $clock_slew_limit -sink_clustering_size $clock_max_fanout

# ----------------------------------------------------------------------------
# SRAM leaves
# ----------------------------------------------------------------------------
# Nets of the tree below NET that drive registers
proc clock_leaves {net leaves_name} {
  upvar $leaves_name leaves
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      dict set leaves $net 1
      continue
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} continue
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { clock_leaves [$pin getNet] leaves }
    }
  }
}

# The net that feeds the tree buffer driving NET, or NULL above the tree
proc feeding_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { return NULL }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Late rising arrival of core_clk at PIN at SS. The pin property would give
# the latest of all clocks, and the SRAM pins see no test clock, since their
# gates stay closed in shift.
proc core_arrival {pin} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq "func_slow"} { set func_slow $scene }
  }
  sta::with_output_to_variable text { sta::report_arrival_wrt_clks $pin $func_slow 0 1 }
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "cts: no core_clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [core_arrival $pin]}] }
  expr {$total / max(1, [llength $pins])}
}

# Each SRAM clock pin gets a leaf buffer beside it, with its gate next to
# the buffer. The gate and the buffer take longer than two tree levels, so
# the gate's feed net is the tree net whose arrival, with the gate's lead
# and a chain buffer for every sram_leaf_reach of distance, comes closest
# to the mean arrival at the registers near the pin. Those are the
# registers below the nearest net two levels above the register leaves.
set core [$block getCoreArea]
set halo [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
set reach [ord::microns_to_dbu $sram_leaf_reach]
set gate_gap [ord::microns_to_dbu 1.5]
set macro_boxes [lmap name [dict keys $sram_clocks] {[$block findInst $name] getBBox}]
estimate_parasitics -placement
set sram_plans {}
dict for {name clock} $sram_clocks {
  lassign $clock root gate
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set leaves {}
  clock_leaves $root leaves
  set level [dict keys $leaves]
  set candidates {}
  for {set depth 1} {$depth <= 6} {incr depth} {
    set upper {}
    foreach net $level {
      set feed [feeding_net $net]
      if {$feed ne "NULL"} { dict set upper $feed 1 }
    }
    set level [dict keys $upper]
    if {$depth < 2} continue
    foreach net $level {
      set nearest {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 1]} {
          set nearest [list $depth $distance $net $x $y $iterm]
        }
      }
      if {$nearest ne {}} { lappend candidates $nearest }
    }
  }
  if {$candidates eq {}} {
    error "cts: no tree net found for the clock gate of $name"
  }

  set reference {}
  foreach candidate $candidates {
    if {[lindex $candidate 0] == 2 && ($reference eq {} || [lindex $candidate 1] < [lindex $reference 1])} {
      set reference $candidate
    }
  }
  set registers {}
  set leaves {}
  clock_leaves [lindex $reference 2] leaves
  foreach net [dict keys $leaves] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend registers [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set target [mean_arrival $registers]

  set plan {}
  foreach candidate $candidates {
    lassign $candidate depth distance net x y iterm
    set chain [expr {max(0, int(ceil(double($distance) / $reach)) - 1)}]
    set aim [expr {[core_arrival [sta::db_to_sta_pin $iterm]] + $chain * $sram_chain_stage + $sram_gate_lead}]
    set miss [expr {abs($aim - $target)}]
    if {$plan eq {} || $miss < [lindex $plan 5] - 1.0 || ($miss < [lindex $plan 5] + 1.0 && $distance < [lindex $plan 1])} {
      set plan [list $chain $distance $net $x $y $miss]
    }
  }

  # The leaf stands just outside the halo, level with the pin, and the gate
  # one step farther out. The chain runs straight from the feed net to the
  # gate. A chain buffer that falls on a macro goes to the leaf's column,
  # which is the free channel the pin faces.
  set box [$inst getBBox]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set leaf_x [expr {[$box xMax] + $halo}]
    set gate_x [expr {$leaf_x + $gate_gap}]
  } else {
    set leaf_x [expr {[$box xMin] - $halo - [ord::microns_to_dbu 1.0]}]
    set gate_x [expr {$leaf_x - $gate_gap}]
  }
  set leaf_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 0.27])}]
  lassign $plan chain distance feed feed_x feed_y
  set hops [expr {$chain + 1}]
  set places {}
  for {set step [expr {$hops - 1}]} {$step >= 1} {incr step -1} {
    set x [expr {$feed_x + ($gate_x - $feed_x) * $step / $hops}]
    set y [expr {$feed_y + ($leaf_y - $feed_y) * $step / $hops}]
    foreach edge $macro_boxes {
      if {$x > [$edge xMin] - $halo && $x < [$edge xMax] + $halo && $y > [$edge yMin] - $halo && $y < [$edge yMax] + $halo} {
        set x $leaf_x
      }
    }
    lappend places [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  dict set sram_plans $name [list $gate $feed $distance $places $registers \
    [list [ord::dbu_to_microns $leaf_x] [ord::dbu_to_microns $leaf_y]] [list $gate_x $leaf_y]]
}

# Leaf buffer on the gate's net, the gate beside it, and the chain from the
# gate upwards, each buffer put in before the last one
set sram_leaves {}
dict for {name plan} $sram_plans {
  lassign $plan gate feed distance places registers leaf_place gate_place
  set stem [string map {/ _ . _ [ _ ] _ \\ {}} $name]
  set leaf [insert_buffer -buffer_cell [lindex $clock_cells end] \
    -load_pins [sta::db_to_sta_pin [[$block findInst $name] findITerm clk]] -location $leaf_place \
    -buffer_name clkbuf_sram_${stem}_leaf -net_name clknet_sram_${stem}_leaf]
  set leaf [sta::sta_to_db_inst $leaf]
  $gate setLocation {*}$gate_place
  $gate setPlacementStatus PLACED
  set load [$gate findITerm CLK]
  $load connect $feed
  set step [llength $places]
  foreach place $places {
    set buffer [insert_buffer -buffer_cell [lindex $clock_cells end] \
      -load_pins [sta::db_to_sta_pin $load] -location $place \
      -buffer_name clkbuf_sram_${stem}_$step -net_name clknet_sram_${stem}_$step]
    set load [[sta::sta_to_db_inst $buffer] findITerm A]
    incr step -1
  }
  dict set sram_leaves $name [list $leaf [expr {[llength $places] + 2}] $registers $distance [$feed getName]]
}

# The cell of each leaf: the one whose arrival at the SRAM comes closest to
# the mean at the registers below the feed net, within the slew aim
set slew_aim [expr {0.8 * $clock_slew_limit}]
set sram_choice {}
set register_means {}
dict for {name leaf} $sram_leaves {
  dict set register_means $name [mean_arrival [lindex $leaf 2]]
}
foreach cell $clock_cells {
  set master [[ord::get_db] findMaster $cell]
  dict for {name leaf} $sram_leaves {
    [lindex $leaf 0] swapMaster $master
  }
  estimate_parasitics -placement
  dict for {name leaf} $sram_leaves {
    set pin [sta::db_to_sta_pin [[$block findInst $name] findITerm clk]]
    set slew [get_property $pin slew_max]
    set gap [expr {[core_arrival $pin] - [dict get $register_means $name]}]
    if {$slew > $slew_aim} continue
    if {![dict exists $sram_choice $name] || abs($gap) < abs([lindex [dict get $sram_choice $name] 1])} {
      dict set sram_choice $name [list $cell $gap $slew]
    }
  }
}
dict for {name leaf} $sram_leaves {
  lassign $leaf buffer depth registers distance feed
  if {![dict exists $sram_choice $name]} {
    error "cts: no clock cell meets the slew aim of $slew_aim ps at $name"
  }
  lassign [dict get $sram_choice $name] cell gap slew
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  puts [format "cts: %s on %s (%s), %d buffers from %s %.1f um away, %+.1f ps from %d registers, slew %.1f ps" \
    $name [$buffer getName] $cell $depth $feed [ord::dbu_to_microns [expr {int($distance)}]] $gap [llength $registers] $slew]
}
estimate_parasitics -placement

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
foreach line [clock_slew_report $out_dir/cts_tree.clock_slew.rpt] { puts "cts: $line" }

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
