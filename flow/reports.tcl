# ============================================================================
# reports.tcl : timing, area and threshold-voltage reports of a stage
# ============================================================================

# Worst clock-pin slew of each scene at registers and SRAMs, with the pins
# over the limit written to FILE
proc clock_slew_report {file} {
  set pins [all_registers -clock_pins]
  set out [open $file w]
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {![string match *_* $name]} continue
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach pin $pins {
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
        }
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $::clock_slew_limit} { lappend over [list $slew [get_full_name $pin]] }
    }
    set line [format "clock-pin slew %-14s %6.1f ps (limit %.0f), %d of %d pins over, worst %s" \
      $name $worst $::clock_slew_limit [llength $over] [llength $pins] $worst_pin]
    lappend lines $line
    puts $out $line
    foreach item [lsort -real -decreasing -index 0 $over] {
      puts $out [format "  %6.1f  %s" {*}$item]
    }
  }
  close $out
  return $lines
}

proc stage_reports {out_dir stage} {
  set block [ord::get_db_block]

  # Worst slack and total negative slack over all scenes
  set summary [open $out_dir/$stage.summary.rpt w]
  foreach side {max min} {
    sta::with_output_to_variable worst [list report_worst_slack -$side -digits 1]
    sta::with_output_to_variable total [list report_tns -$side -digits 1]
    puts $summary "[string trim $worst] ps, [string trim $total] ps"
  }

  # Cells, area and threshold-voltage share, without taps and fill
  set counts {L 0 R 0 SL 0}
  set cells 0
  set area 0.0
  set hold_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + $size}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $size}] }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts $summary [format "cells %d  cell area %.1f um2  macro area %.1f um2  utilization %.1f%%" \
    $cells $area $macro_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
  puts $summary [format "hold buffers %.1f um2, %.1f%% of the cell area" $hold_area [expr {100.0 * $hold_area / max(1.0, $area)}]]
  dict for {vt count} $counts {
    puts $summary [format "Vt %-2s %7d cells  %5.1f%%" $vt $count [expr {100.0 * $count / max(1, $cells)}]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach line [clock_slew_report $out_dir/$stage.clock_slew.rpt] { puts $summary $line }
  }
  close $summary

  # Worst paths of each mode and corner, and design rules
  set setup_report [open $out_dir/$stage.setup.rpt w]
  set hold_report [open $out_dir/$stage.hold.rpt w]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set names [lsearch -all -inline $scenes *_*]
  if {![llength $names]} { set names [lrange $scenes 0 0] }
  foreach name $names {
    sta::with_output_to_variable setup [list report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded]
    sta::with_output_to_variable hold [list report_checks -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded]
    puts $setup_report $setup
    puts $hold_report $hold
  }
  close $setup_report
  close $hold_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/$stage.electrical.rpt
}
