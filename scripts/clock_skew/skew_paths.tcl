# ============================================================================
# skew_paths.tcl : skew of core_clk's checks, path by path (read-only)
# ============================================================================
# Loads the copy as scripts/clock_report.tcl does, then writes for the clock
# gates' enable checks and for every endpoint's worst paths the clock skew
# that the timer gives each path (source latency - target latency - CRPR),
# and the clock path from the port to each clock select.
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


set out_dir $::env(OUT)
# The timer keeps seconds inside
proc ps {value} { format %.2f [expr {$value * 1e12}] }
set f [open $out_dir/gate_paths.tsv w]
puts $f "gate\tstart\tsource_latency\ttarget_latency\tclk_skew\tslack"
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set ena [get_pins -of_objects $cell -filter "name == ENA"]
  set ends [find_timing_paths -path_delay max -to $ena -group_path_count 5000 -endpoint_path_count 5000 -unique_paths_to_endpoint]
  foreach end $ends {
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    puts $f [join [list [get_full_name $cell] $start [ps [$end source_clk_latency]] \
      [ps [$end target_clk_delay]] [ps [$end clk_skew]] [ps [$end slack]]] \t]
  }
}
close $f
puts "paths: gate paths written"

# Worst paths of every endpoint of core_clk
set f [open $out_dir/end_paths.tsv w]
puts $f "end\tstart\tsource_latency\ttarget_latency\tclk_skew\tslack\tgated"
set ends [find_timing_paths -path_delay max -group_path_count 40000 -endpoint_path_count 1 -path_group core_clk]
puts "paths: [llength $ends] path ends"
foreach end $ends {
  set path [$end path]
  puts $f [join [list [get_full_name [$end pin]] [get_full_name [[$path start_path] pin]] \
    [ps [$end source_clk_latency]] [ps [$end target_clk_delay]] \
    [ps [$end clk_skew]] [ps [$end slack]] [$end is_gated_clock]] \t]
}
close $f
puts "paths: end paths written"

# Clock path from the port to each clock select
set f [open $out_dir/select_paths.txt w]
foreach cell [get_cells u_clk_sel*/*] {
  set out_pin [get_pins -of_objects $cell -filter "direction == output"]
  puts $f "[get_full_name $cell] [get_property $cell ref_name] out late [get_property $out_pin arrival_max_rise] early [get_property $out_pin arrival_min_rise]"
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set chain {}
    set here $net
    while {$here ne ""} {
      set driver [get_pins -quiet -of_objects $here -filter "direction == output"]
      if {$driver eq ""} { lappend chain "port:[get_full_name [get_ports -quiet -of_objects $here]]"; break }
      set dcell [get_cells -of_objects $driver]
      lappend chain "[get_full_name $dcell]([get_property $dcell ref_name])"
      set input [get_pins -quiet -of_objects $dcell -filter "name == A"]
      if {$input eq ""} break
      set here [get_nets -quiet -of_objects $input]
    }
    puts $f "  [get_property $pin lib_pin_name] <- [join $chain { <- }]"
  }
}
close $f
puts "paths: done"
