# ============================================================================
# skew_probe.tcl : read-only look at core_clk's register leaves on run 25
# ============================================================================
# Loads a copy of the final DEF exactly as scripts/clock_report.tcl does (SS
# views, placement parasitics, propagated clocks, one mode's SDC), then
# writes:
#   OUT/skew_setup.txt   report_clock_skew -setup text (the report's figure)
#   OUT/skew_hold.txt    report_clock_skew -hold text
#   OUT/latency.txt      report_clock_latency, where the timer has it
#   OUT/pins.tsv         every core_clk register clock pin (and ICG / SRAM clk)
#   OUT/nets.tsv         every clock tree net above those pins
#   OUT/pair_paths.txt   the data paths of the worst skew pair
# Nothing is written to the database.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set def_file     $::env(DEF)
set sdc_file     $::env(SDC)
set out_dir      $::env(OUT)
file mkdir $out_dir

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
set_propagated_clock [all_clocks]

proc dump {file text} {
  set f [open $file w]
  puts $f $text
  close $f
}

sta::redirect_string_begin
report_clock_skew -setup -digits 2
dump $out_dir/skew_setup.txt [sta::redirect_string_end]
sta::redirect_string_begin
report_clock_skew -hold -digits 2
dump $out_dir/skew_hold.txt [sta::redirect_string_end]
if {[catch {
  sta::redirect_string_begin
  report_clock_latency -digits 2
  dump $out_dir/latency.txt [sta::redirect_string_end]
} message]} {
  catch {sta::redirect_string_end}
  dump $out_dir/latency.txt "report_clock_latency: $message"
}
puts "probe: skew reports written"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc num {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} { return [format %.2f $value] }
  return none
}

# Net facts, memoized by name: driver, its cell, place, arrival at its
# output, the net feeding the driver (through A, or CLK for a clock gate),
# loads, routed wire and half perimeter of its pins
set net_info {}
proc net_facts {net} {
  global net_info dbu
  set net_name [get_full_name $net]
  if {[dict exists $net_info $net_name]} { return [dict get $net_info $net_name] }
  set driver_name -
  set master -
  set dx none
  set dy none
  set parent -
  set parent_net ""
  set darr none
  set loads 0
  set xs {}
  set ys {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set driver_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set dx [format %.2f [expr {double($x) / $dbu}]]
      set dy [format %.2f [expr {double($y) / $dbu}]]
      set darr [num [get_property $pin arrival_max_rise]]
      foreach in_name {A CLK} {
        set input [get_pins -quiet -of_objects $cell -filter "name == $in_name"]
        if {$input ne ""} {
          set parent_net [get_nets -quiet -of_objects $input]
          if {$parent_net ne ""} { set parent [get_full_name $parent_net] }
          break
        }
      }
    } else {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { set driver_name port:[get_full_name $port]; set master port }
  }
  set wire_um none
  set hpwl none
  if {[llength $xs]} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [format %.1f [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]]
  }
  set facts [list $driver_name $master $dx $dy $darr $parent $loads $wire_um $hpwl]
  dict set net_info $net_name $facts
  if {$parent_net ne ""} { net_facts $parent_net }
  return $facts
}

# Register clock pins of core_clk, the clock gates' CLK and the SRAMs' clk
set pins [all_registers -clock core_clk -clock_pins]
puts "probe: [llength $pins] register clock pins of core_clk"
set extra {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend extra [get_pins -of_objects $cell -filter "name == CLK"]
}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  lappend extra [get_pins -of_objects $cell -filter "name == clk"]
}
set f [open $out_dir/pins.tsv w]
puts $f "kind\tpin\tmaster\tx\ty\tarr_max_rise\tarr_min_rise\tslew_max\tnet"
foreach kind {reg extra} list [list $pins $extra] {
  foreach pin $list {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    set net [get_nets -quiet -of_objects $pin]
    set net_name -
    if {$net ne ""} { set net_name [get_full_name $net]; net_facts $net }
    puts $f [join [list $kind [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
      [num [get_property $pin arrival_max_rise]] [num [get_property $pin arrival_min_rise]] \
      [num [get_property $pin slew_max]] $net_name] \t]
  }
}
close $f
set f [open $out_dir/nets.tsv w]
puts $f "net\tdriver\tmaster\tdriver_x\tdriver_y\tdriver_arr_max_rise\tparent\tloads\twire_um\thpwl_um"
dict for {name facts} $net_info {
  puts $f [join [concat [list $name] $facts] \t]
}
close $f
puts "probe: pins.tsv and nets.tsv written"

# Data paths of the worst setup skew pair
set text [read [open $out_dir/skew_setup.txt]]
set pair {}
foreach line [split $text \n] {
  if {[regexp {^Clock core_clk} $line]} { set in_core 1 }
  if {[info exists in_core] && [regexp {(source|target) latency (\S+)} $line -> which pin]} {
    dict set pair $which $pin
  }
  if {[info exists in_core] && [regexp {setup skew} $line]} break
}
if {[dict size $pair] == 2} {
  set source [get_pins [dict get $pair source]]
  set target [get_pins [dict get $pair target]]
  set src_cell [get_cells -of_objects $source]
  set tgt_cell [get_cells -of_objects $target]
  sta::redirect_string_begin
  report_checks -path_delay max -from $src_cell -to $tgt_cell -format full_clock_expanded -fields {slew cap fanout} -digits 2
  dump $out_dir/pair_paths.txt [sta::redirect_string_end]
}
puts "probe: pair paths written"

# The same skew with checks set aside, one kind after another, in memory
# only: the lanes' clock gates, then every clock gate, then the SRAMs
proc skew_text {} {
  sta::redirect_string_begin
  report_clock_skew -setup -digits 2
  return [sta::redirect_string_end]
}
set lane_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_gate.u_icg]
puts "probe: [llength $lane_gates] lane gates"
set_disable_timing -from CLK -to ENA $lane_gates
dump $out_dir/skew_no_lane_gates.txt [skew_text]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "probe: [llength $gates] clock gates"
set_disable_timing -from CLK -to ENA $gates
dump $out_dir/skew_no_gates.txt [skew_text]
set_disable_timing [get_cells -filter "ref_name =~ fakeram*" *]
dump $out_dir/skew_no_gates_no_srams.txt [skew_text]
puts "probe: done"
