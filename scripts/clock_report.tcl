# ============================================================================
# clock_report.tcl : skew and insertion delay of every clock
# ============================================================================
# Reads a placed or routed DEF with the slow-corner views and one mode's SDC,
# and reports for each clock its worst setup skew and the mean and largest
# insertion delay at the register clock pins. Without a clock tree the
# figures are those of ideal clocks, and the report says so.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set def_file     $::env(DEF)
set sdc_file     $::env(SDC)
set mode         $::env(MODE)
set require_tree $::env(REQUIRE_TREE)
set report_file  $::env(REPORT)

# A net that clocks more registers than this has no tree behind it
set tree_fanout  100

# Worst setup skew of each clock from the timer's skew report, without the
# uncertainty that the report adds. The report is taken for all clocks at
# once, because its -clocks option fails in this timer version.
proc clock_skews {} {
  sta::redirect_string_begin
  report_clock_skew -setup -digits 2
  set text [sta::redirect_string_end]
  set skews {}
  set name ""
  set uncertainty 0.0
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} { set uncertainty 0.0 }
    if {[regexp {^\s*(-?[0-9.]+)\s+clock uncertainty} $line -> value]} { set uncertainty $value }
    if {[regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> value] && $name ne ""} {
      dict set skews $name [expr {$value - $uncertainty}]
    }
  }
  return $skews
}

proc fail {message} {
  puts "MISS $message"
  puts "FAIL clock report"
  exit 1
}

foreach path [list $def_file $sdc_file] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# ----------------------------------------------------------------------------
# Views at SS, 0.63 V, 100 C
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram_256x64} {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}

read_def $def_file
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree or ideal clocks
# ----------------------------------------------------------------------------
set clock_pins [all_registers -clock_pins]
if {![llength $clock_pins]} { fail "no register clock pin in $def_file" }
set widest 0
foreach pin $clock_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { fail "register clock pin [get_full_name $pin] is unconnected" }
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {$fanout > $widest} { set widest $fanout }
}
set tree [expr {$widest <= $tree_fanout}]
puts "FIGURE clock_net_max_fanout_$mode $widest"
if {$tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "NOTE no clock tree in $def_file (a clock net reaches $widest registers): figures are the ideal case, zero insertion and skew"
  if {$require_tree} { fail "no clock tree, and a tree is required" }
}

# ----------------------------------------------------------------------------
# Per clock
# ----------------------------------------------------------------------------
set out [open $report_file w]
puts $out [format "%-12s %8s %10s %10s %10s" clock registers skew_ps mean_ps max_ps]
set clocked 0
set skews [clock_skews]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set edge [lindex [$clock waveform] 0]
  set pins [all_registers -clock $name -clock_pins]
  if {![llength $pins]} { fail "clock $name reaches no register" }
  incr clocked [llength $pins]

  # A clock gate whose test enable is held high passes no rising edge in
  # the timer, so the registers behind it in shift get no arrival. They are
  # counted apart and left out of the mean.
  set total 0.0
  set largest 0.0
  set arrived 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    set insertion [expr {$arrival - $edge}]
    set total [expr {$total + $insertion}]
    if {$insertion > $largest} { set largest $insertion }
    incr arrived
  }
  set unreached [expr {[llength $pins] - $arrived}]
  puts "FIGURE clock_${name}_no_arrival $unreached"
  set mean [expr {$arrived ? $total / $arrived : 0.0}]
  set skew [expr {[dict exists $skews $name] ? [dict get $skews $name] : 0.0}]
  if {!$tree} {
    set mean 0.0
    set largest 0.0
    set skew 0.0
  }
  foreach {label value} [list skew $skew mean $mean max $largest] {
    puts [format "FIGURE clock_%s_%s_ps %.1f" $name $label $value]
  }
  puts $out [format "%-12s %8d %10.1f %10.1f %10.1f" $name [llength $pins] $skew $mean $largest]
}

# SRAM clock pins, which have no arrival where their gates stay closed
puts $out ""
puts $out [format "%-64s %10s" sram_clock_pin arrival_ps]
foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
  set arrival [get_property [get_pins -of_objects $sram -filter "name == clk"] arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
    set arrival [format %.1f $arrival]
  } else {
    set arrival none
  }
  puts "FIGURE sram_clock_arrival_${mode}_ps [get_full_name $sram] $arrival"
  puts $out [format "%-64s %10s" [get_full_name $sram]/clk $arrival]
}
close $out

set unclocked [expr {[llength $clock_pins] - $clocked}]
puts "FIGURE unclocked_registers_$mode $unclocked"
if {$unclocked > 0} { fail "$unclocked register clock pins have no clock in mode $mode" }
puts [expr {$tree ? "PASS clock report ($mode)" : "PASS clock report ($mode, ideal clocks)"}]
