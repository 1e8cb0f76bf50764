# ============================================================================
# scan.tcl : scan flop swap, phase balance, chain stitch, enable tree
# ============================================================================
# The layout tool has no scan commands for ASAP7, so scan is built on the
# database. SDFH has only QN, so every chain inverts at each stage.

# ----------------------------------------------------------------------------
# Swap flops for scan flops, after the floorplan
# ----------------------------------------------------------------------------
proc scan_swap {} {
  global scan_swap
  set block [ord::get_db_block]
  set enable [[$block findBTerm test_scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {![regexp {^(\w+x\d)_ASAP7_75t_(\w)$} [$master getName] -> base vt]
        || ![dict exists $scan_swap $base]} {
      incr kept
      continue
    }
    set scan_master [[ord::get_db] findMaster "[dict get $scan_swap $base]_ASAP7_75t_$vt"]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $enable
    $scan_flop setLocation $x $y
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept sequential cells without a scan twin kept"
}

# ----------------------------------------------------------------------------
# Balance phase groups and stitch chains, after a first placement
# ----------------------------------------------------------------------------
proc scan_flops_behind {net group flops_name} {
  upvar $flops_name flops
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$inst findITerm SI] ne "NULL"} {
      dict set flops [$inst getName] $group
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      # Clock gates pass the clock on
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} { scan_flops_behind $gated $group flops }
    }
  }
  # Clock buffers and inverters pass it on too
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pins {}
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] eq "SIGNAL"} { lappend pins $pin }
    }
    if {[llength $pins] != 2 || [[$inst getMaster] isSequential]} continue
    foreach pin $pins {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        scan_flops_behind [$pin getNet] $group flops
      }
    }
  }
}

proc scan_centre {block names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [expr {max(1, [llength $names])}]
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc scan_stitch {report} {
  global scan_group_selects scan_movable_selects scan_fixed_group scan_not_last
  global scan_chains_per_group scan_balance_pct
  set block [ord::get_db_block]
  set out [open $report w]

  # Phase group of each scan flop, by the clock select that drives it
  set flops {}
  set roots {}
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set owner [lindex [split [[$iterm getInst] getName] /] 0]
      if {![dict exists $scan_group_selects $owner]} continue
      # Only the select's output net reaches outside the select
      set outside 0
      foreach load [$net getITerms] {
        if {[lindex [split [[$load getInst] getName] /] 0] ne $owner} { set outside 1 }
      }
      if {!$outside} continue
      scan_flops_behind $net [dict get $scan_group_selects $owner] flops
      dict set roots $owner $net
    }
  }

  # Flops that may move: clocked straight by a core select, outside the
  # critical units, and not at a port. A port register must stay in the
  # group whose shift clock the port's budget is written against.
  set members {}
  set movable {}
  dict for {name group} $flops {
    dict lappend members $group $name
    set inst [$block findInst $name]
    set clock_net [[$inst findITerm CLK] getNet]
    set plain [string map {\\ {}} $name]
    set fixed 0
    foreach pattern $scan_fixed_group {
      if {[string match $pattern $plain]} { set fixed 1 }
    }
    foreach pin {D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} { set fixed 1 }
    }
    foreach select $scan_movable_selects {
      if {!$fixed && [dict exists $roots $select] && [dict get $roots $select] eq $clock_net} {
        dict set movable $name $select
      }
    }
  }
  set groups [lsort -integer [dict keys $members]]
  set total [dict size $flops]
  puts $out "Scan flops: $total in [llength $groups] phase groups"
  foreach group $groups {
    puts $out [format "  group %d before balance: %d" $group [llength [dict get $members $group]]]
  }

  # Move flops from the fullest group to the emptiest, nearest first, until
  # the groups agree within the balance limit
  set select_of_group {}
  foreach select $scan_movable_selects {
    dict set select_of_group [dict get $scan_group_selects $select] $select
  }
  set limit [expr {max(1, int($scan_balance_pct / 100.0 * $total / [llength $groups]))}]
  puts $out "Moved flops (from group, to group, flop):"
  while 1 {
    set order [lsort -integer -index 1 [lmap group $groups {list $group [llength [dict get $members $group]]}]]
    lassign [lindex $order 0] small small_count
    lassign [lindex $order end] large large_count
    if {$large_count - $small_count <= $limit} break
    set target [dict get $roots [dict get $select_of_group $small]]
    lassign [scan_centre $block [dict get $members $small]] centre_x centre_y
    set candidates {}
    foreach name [dict get $members $large] {
      if {![dict exists $movable $name]} continue
      lassign [[$block findInst $name] getLocation] x y
      lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $name]
    }
    set count [expr {($large_count - $small_count) / 2}]
    set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$count - 1}]]
    if {![llength $candidates]} {
      puts $out "  group $large has no movable flop left for group $small"
      break
    }
    foreach candidate $candidates {
      set name [lindex $candidate 1]
      set clock_pin [[$block findInst $name] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $target
      dict set movable $name [dict get $select_of_group $small]
      set kept {}
      foreach member [dict get $members $large] { if {$member ne $name} { lappend kept $member } }
      dict set members $large $kept
      dict lappend members $small $name
      puts $out "  $large $small $name"
    }
  }
  foreach group $groups {
    puts $out [format "  group %d after balance: %d" $group [llength [dict get $members $group]]]
  }

  # Chains by location: serpentine over bands of 10 um, cut in equal parts
  set band [expr {10.0 * [$block getDbUnitsPerMicron]}]
  puts $out "Chains (chain, group, length, first flop, last flop):"
  foreach group $groups {
    set placed {}
    foreach name [dict get $members $group] {
      lassign [[$block findInst $name] getLocation] x y
      set row [expr {int($y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend placed [list $row $key $name]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $placed]] {lindex $entry 2}]
    set size [llength $ordered]
    for {set part 0} {$part < $scan_chains_per_group} {incr part} {
      set chain [expr {$group * $scan_chains_per_group + $part}]
      set first [expr {$part * $size / $scan_chains_per_group}]
      set last [expr {($part + 1) * $size / $scan_chains_per_group - 1}]
      set members_of_chain [lrange $ordered $first $last]

      # No chain ends on a synchronizer stage or an AHB register
      set end [llength $members_of_chain]
      while {$end > 0} {
        set plain [string map {\\ {}} [lindex $members_of_chain [expr {$end - 1}]]]
        set synchronizer 0
        foreach pattern $scan_not_last {
          if {[string match $pattern $plain]} { set synchronizer 1 }
        }
        if {!$synchronizer} break
        incr end -1
      }
      if {$end == 0} { error "scan chain $chain holds only flops that may not end it" }
      set tail [lindex $members_of_chain [expr {$end - 1}]]
      set members_of_chain [concat [lreplace $members_of_chain [expr {$end - 1}] [expr {$end - 1}]] [list $tail]]

      # Scan in port, through each flop's SI, to the scan out port
      set scan_in [$block findBTerm "test_scan_in\[$chain\]"]
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "test_scan_in\[$chain\]"]
        $scan_in connect $previous
      }
      foreach name $members_of_chain {
        set inst [$block findInst $name]
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_q_$chain\_[llength $members_of_chain]_$name"]
          [$inst findITerm QN] connect $previous
        }
      }
      set scan_out [$block findBTerm "test_scan_out\[$chain\]"]
      set tie_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
      }
      puts $out [format "  %2d %d %5d %s %s" $chain $group [llength $members_of_chain] \
        [lindex $members_of_chain 0] [lindex $members_of_chain end]]
    }
  }
  close $out
}

# ----------------------------------------------------------------------------
# Buffer tree on test_scan_en
# ----------------------------------------------------------------------------
# Loads are cut into clusters by halving the larger side of their box, and
# each cluster gets a buffer at its centre, level by level up to the port.
proc scan_enable_clusters {pins limit} {
  if {[llength $pins] <= $limit} { return [list $pins] }
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index $index [lmap pin $pins {concat $pin [lrange [$pin getAvgXY] 1 2]}]] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_enable_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [scan_enable_clusters [lrange $sorted $half end] $limit]
}

proc scan_enable_tree {} {
  global scan_enable_cell scan_enable_fanout
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_enable_cell]
  set root [[$block findBTerm test_scan_en] getNet]
  set level 0
  while {[llength [$root getITerms]] > $scan_enable_fanout} {
    set index 0
    foreach cluster [scan_enable_clusters [$root getITerms] $scan_enable_fanout] {
      set name "scan_enable_l${level}_$index"
      set buffer [odb::dbInst_create $block $master ${name}_buf]
      set net [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach pin $cluster {
        lassign [$pin getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        $pin disconnect
        $pin connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "scan: enable tree level $level has $index buffers"
    incr level
  }
}
