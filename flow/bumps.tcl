# ============================================================================
# bumps.tcl : supply bumps, their feed points and a drop estimate
# ============================================================================

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# One array of both rails, with no two bumps closer than the package's bump
# pitch. Columns and rows spread evenly between landings that keep half
# their width from the die's edges, each as many as the pitch allows, and
# the rails alternate along both, so that every bump's nearest neighbours
# are of the other rail and each rail reaches every part of the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die dx]]
set die_y [ord::dbu_to_microns [$die dy]]
set edge [expr {$bump_landing / 2.0}]
set columns [expr {int(($die_x - 2 * $edge) / $bump_pitch) + 1}]
set rows [expr {int(($die_y - 2 * $edge) / $bump_pitch) + 1}]
if {$columns < 2 || $rows < 2} { error "bumps: the die takes only $columns columns and $rows rows" }
set column_pitch [expr {($die_x - 2 * $edge) / ($columns - 1)}]
set row_pitch [expr {($die_y - 2 * $edge) / ($rows - 1)}]

set bumps {}
set table [open $out_dir/bumps.csv w]
puts $table "name,rail,x_um,y_um"
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$edge + $row * $row_pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$edge + $column * $column_pitch}]
    set name [lindex {VDD VSS} [expr {($row + $column) % 2}]]
    dict lappend bumps $name [list $x $y]
    puts $table [format "%s_%d_%d,%s,%.3f,%.3f" $name $row $column $name $x $y]
  }
}
close $table

# ----------------------------------------------------------------------------
# M9 straps of each rail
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
# Feed points under each landing
# ----------------------------------------------------------------------------
# A bump's pad ties every M9 strap of its rail that crosses the landing
# square. Each such strap gets feed points one strap width apart along the
# part under the landing, which is where the sign-off sources stand too.
# The files go to the stage's out_dir.
set sources [open $out_dir/bumps.toml w]
foreach name {VDD VSS} volts [list $supply_volts 0.0] {
  set file [open $out_dir/bumps_$name.csv w]
  set lines {}
  set points 0
  set corner_distance {}
  foreach bump [dict get $bumps $name] {
    lassign $bump x y
    set feeds {}
    foreach strap [dict get $straps $name] {
      lassign $strap x0 x1 y0 y1
      set centre [expr {($x0 + $x1) / 2.0}]
      set width [expr {$x1 - $x0}]
      if {abs($centre - $x) > $edge} continue
      set low [expr {max($y - $edge, $y0) + $width / 2.0}]
      set high [expr {min($y + $edge, $y1) - $width / 2.0}]
      for {set feed $low} {$feed <= $high + 1e-6} {set feed [expr {$feed + $width}]} {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $centre $feed $width $volts]
        lappend feeds [format {["%s", %.3f, %.3f]} $bump_layer $centre $feed]
      }
    }
    if {![llength $feeds]} { error "bumps: no $bump_layer strap of $name under the bump at ($x, $y)" }
    lappend lines "  [join $feeds {, }],"
    incr points [llength $feeds]
    foreach {corner_x corner_y} [list 0 0 $die_x 0 0 $die_y $die_x $die_y] {
      set distance [expr {hypot($x - $corner_x, $y - $corner_y)}]
      set key "$corner_x $corner_y"
      if {![dict exists $corner_distance $key] || $distance < [dict get $corner_distance $key]} {
        dict set corner_distance $key $distance
      }
    }
  }
  close $file
  puts $sources "sources.$name = \[\n[join $lines \n]\n\]"
  set farthest [tcl::mathfunc::max {*}[dict values $corner_distance]]
  puts [format "bumps: %d %s bumps with %d feed points on %s, nearest to every corner within %.1f um" \
    [llength [dict get $bumps $name]] $name $points $bump_layer $farthest]
}
close $sources
puts [format "bumps: %d rows %.3f um apart, %d columns %.3f um apart, landing %.1f um, pitch at least %.1f um" \
  $rows $row_pitch $columns $column_pitch $bump_landing [expr {min($row_pitch, $column_pitch)}]]

# ----------------------------------------------------------------------------
# Static drop estimate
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
