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
if {[string trim $findings] ne ""} {
  error "constraints of [file tail $::env(SDC)] leave paths unchecked, see $report"
}

report_worst_slack -max
report_worst_slack -min
