# ============================================================================
# check_constraints.tcl : one mode's constraints on the placed design
# ============================================================================
source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(PLACE_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Every port has a delay, every register a clock and every endpoint a check
set report $::env(REPORT)
sta::with_output_to_variable findings { check_setup -verbose }
set out [open $report w]
puts -nonewline $out $findings
close $out

# In shift the SRAM gates hold every SRAM clock still (make check-scan
# shows it), so the SRAM clock pins have no clock, and the macro inputs and
# the read-data register inputs that the macros drive have no check there.
# Only those findings are set aside, and only in shift.
proc sram_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 0 }
  string match fakeram* [get_property [get_property $pin instance] ref_name]
}

proc fed_by_sram {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 0 }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match fakeram* [get_property [get_property $driver instance] ref_name]]} { return 1 }
  }
  return 0
}

set shift [string match shift* [file tail $::env(SDC)]]
set kept {}
set aside 0
set section ""
foreach line [split $findings \n] {
  if {[regexp {^Warning: There are \d+ (.*)\.$} $line -> section]} {
    lappend kept $line
    continue
  }
  set name [string trim $line]
  if {$shift && $section eq "unclocked register/latch pins" && [sram_pin $name]} {
    incr aside
  } elseif {$shift && $section eq "unconstrained endpoints" && ([sram_pin $name] || [fed_by_sram $name])} {
    incr aside
  } elseif {$name ne ""} {
    lappend kept $line
  }
}
set open_findings [lsearch -all -inline -not -regexp $kept {^Warning: There are}]
puts "check_constraints: [llength $open_findings] findings, $aside SRAM pins and their read-data inputs set aside in shift"
if {[llength $open_findings]} {
  error "constraints of [file tail $::env(SDC)] leave paths unchecked, see $report"
}

report_worst_slack -max
report_worst_slack -min
