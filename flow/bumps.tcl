# ============================================================================
# bumps.tcl : supply bump positions and static IR drop
# ============================================================================

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------
# Each rail has bumps on a 50 um grid, and the VSS grid is shifted by half a
# pitch in x and y from the VDD grid. Both rails get the same count, and the
# pattern is centred on the die, at least a quarter pitch from its edges.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die dx]]
set die_y [ord::dbu_to_microns [$die dy]]
set half_pitch [expr {$bump_pitch / 2.0}]
set columns [expr {2 * int($die_x / $bump_pitch)}]
set rows [expr {2 * int($die_y / $bump_pitch)}]
set origin_x [expr {($die_x - ($columns - 1) * $half_pitch) / 2.0}]
set origin_y [expr {($die_y - ($rows - 1) * $half_pitch) / 2.0}]

# ----------------------------------------------------------------------------
# M9 straps of each net
# ----------------------------------------------------------------------------
set straps {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} continue
      dict lappend straps $name [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                                      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Bumps, snapped across onto the nearest strap of their net
# ----------------------------------------------------------------------------
# A bump feeds the M9 strap of its net nearest to its centre, which is where
# the sign-off sources stand too. The files go to the stage's out_dir.
set sources [open $out_dir/bumps.toml w]
set bump_count {}
foreach name {VDD VSS} first {0 1} volts [list $supply_volts 0.0] {
  set file [open $out_dir/bumps_$name.csv w]
  set points {}
  for {set row $first} {$row < $rows} {incr row 2} {
    for {set column $first} {$column < $columns} {incr column 2} {
      set x [expr {$origin_x + $column * $half_pitch}]
      set y [expr {$origin_y + $row * $half_pitch}]
      set best {}
      foreach strap [dict get $straps $name] {
        lassign $strap x0 x1 y0 y1
        if {$y < $y0 || $y > $y1} continue
        set centre [expr {($x0 + $x1) / 2.0}]
        if {$best eq "" || abs($centre - $x) < abs([lindex $best 0] - $x)} {
          set best [list $centre [expr {$x1 - $x0}]]
        }
      }
      if {$best eq ""} { error "bumps: no $bump_layer strap of $name under the bump at ($x, $y)" }
      lassign $best strap_x strap_width
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $strap_x $y $strap_width $volts]
      lappend points [format {["%s", %.3f, %.3f]} $bump_layer $strap_x $y]
    }
  }
  close $file
  dict set bump_count $name [llength $points]
  puts $sources "sources.$name = \[[join $points {, }]\]"
}
close $sources
puts "bumps: [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS on $bump_layer, pitch $bump_pitch um per rail"

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_power_activity -input -activity $ir_input_activity
foreach name {VDD VSS} {
  analyze_power_grid -net $name -vsrc $out_dir/bumps_$name.csv \
    -voltage_file $out_dir/ir_$name.csv -error_file $out_dir/ir_$name.errors
}
