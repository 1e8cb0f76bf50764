# ============================================================================
# views_reports.tcl : timing reports of both modes for the hand-off
# ============================================================================
source flow/settings.tcl
source flow/scenes.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_modes
read_spef $::env(SPEF)
set out_dir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Port groups of each mode
# ----------------------------------------------------------------------------
# Each group is {name direction ports hold}. Ports without a budget in a mode
# carry only a bound there, and their hold is cut by the mode's constraints.
set port_groups {
  func {
    {ts_in       input  {ts_in_tdata[*] ts_in_tvalid ts_in_tlast}                       1}
    {ts_in_tready output {ts_in_tready}                                                 1}
    {ts_out      output {ts_out_tdata[*] ts_out_tvalid ts_out_tlast}                    1}
    {ahb_in      input  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} 1}
    {ahb_out     output {ahb_hreadyout ahb_hresp ahb_hrdata[*]}                         1}
    {resets      input  {core_rst_n ahb_rst_n}                                          0}
    {scan_in     input  {test_scan_in[*]}                                               0}
    {scan_out    output {test_scan_out[*]}                                              0}
  }
  shift {
    {scan_in     input  {test_scan_in[*]}                                               1}
    {scan_out    output {test_scan_out[*]}                                              1}
    {functional_in  input  {ts_in_tdata[*] ts_in_tvalid ts_in_tlast ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} 0}
    {functional_out output {ts_in_tready ts_out_tdata[*] ts_out_tvalid ts_out_tlast ahb_hreadyout ahb_hresp ahb_hrdata[*]} 0}
  }
}

# ----------------------------------------------------------------------------
# Reports: setup at SS, hold at SS and FF
# ----------------------------------------------------------------------------
# Every section starts with a line "section NAME CHECK CORNER" and holds the
# worst path of each path group, so the summary at the top can be checked
# against the body.
proc section {handle summary name check scene args} {
  set corner [dict get {slow SS fast FF} [lindex [split $scene _] end]]
  set side [dict get {setup max hold min} $check]
  sta::with_output_to_variable text [list report_checks -path_delay $side -scenes $scene {*}$args \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1]
  puts $handle "section $name $check $corner"
  puts $handle $text
  # One path is reported for each path group, so the worst is the least
  set slacks [lmap {all value} [regexp -all -inline {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {set value}]
  if {[llength $slacks]} {
    lappend summary [format "  %-24s %-6s %-3s %9.1f ps" $name $check $corner [tcl::mathfunc::min {*}$slacks]]
  } else {
    lappend summary [format "  %-24s %-6s %-3s %9s" $name $check $corner "no path"]
  }
  return $summary
}

foreach mode {func shift} {
  sta::set_cmd_mode $mode
  set body [open $out_dir/timing_$mode.body w]
  set summary {}
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set summary [section $body $summary clock:$clock setup ${mode}_slow -to [get_clocks $clock]]
    foreach scene [list ${mode}_slow ${mode}_fast] {
      set summary [section $body $summary clock:$clock hold $scene -to [get_clocks $clock]]
    }
  }
  foreach group [dict get $port_groups $mode] {
    lassign $group name direction patterns hold
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set ports [get_ports $patterns]
    set summary [section $body $summary ports:$name setup ${mode}_slow $ends $ports]
    if {!$hold} continue
    foreach scene [list ${mode}_slow ${mode}_fast] {
      set summary [section $body $summary ports:$name hold $scene $ends $ports]
    }
  }
  close $body

  set report [open $out_dir/timing_$mode.rpt w]
  puts $report "timing report of cobalt_wme, mode $mode, on [file tail $::env(SPEF)]"
  puts $report "summary"
  puts $report [join $summary "\n"]
  puts $report "end summary"
  set handle [open $out_dir/timing_$mode.body r]
  puts -nonewline $report [read $handle]
  close $handle
  close $report
  file delete $out_dir/timing_$mode.body
  puts "views: timing_$mode.rpt with [llength $summary] sections"
}
