# ============================================================================
# ir_shift.tcl : static IR drop in scan shift
# ============================================================================
# Cell power comes from the shift simulation's toggle counts at the typical
# corner, as in the sign-off's own drop analysis. An SRAM whose clock pin
# stays still in that simulation draws the idle shift power, and one whose
# clock toggles draws its Liberty clock energy on every edge as well. The
# limit is the requirement's 3% per rail in shift, which carries no
# workload factor.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set def_file     $::env(DEF)
set sdc_file     $::env(SDC)
set activity     $::env(ACTIVITY)
set sources      $::env(SOURCES)
set report_dir   $::env(REPORT_DIR)
set supply       0.70
set sram_idle    5.0e-5
set sram_edge    1.345e-12
set limit_pct    3.0

proc fail {message} {
  puts "MISS $message"
  puts "FAIL shift IR drop"
  exit 1
}

foreach path [list $def_file $sdc_file $activity ${sources}VDD.vsrc ${sources}VSS.vsrc] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# ----------------------------------------------------------------------------
# Views at the typical corner
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_TT_nldm_2*.lib*] 0]
  }
}
set macros {fakeram_256x128 fakeram7_128x64 fakeram_256x64}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}

read_def $def_file
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Resistance of the grid
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, so they take the values of the
# kit's extraction rules.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Shift activity and SRAM power
# ----------------------------------------------------------------------------
# Each line: pin or port, its name as in the DEF, transitions per ps, duty.
# Clock ports are left out, because the timer takes their activity from the
# clock definitions.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set handle [open $activity]
set annotated 0
set unknown {}
set densities [dict create]
while {[gets $handle line] >= 0} {
  lassign $line kind name density duty
  dict set densities "$kind [string map {\\ {}} $name]" $density
  if {$kind eq "port"} {
    if {$name in $clock_ports} continue
    set object [get_ports -quiet $name]
    set option -input_ports
  } else {
    set object [sta::find_pin $name]
    set option -pins
  }
  if {$object in {NULL {}}} {
    lappend unknown $name
    continue
  }
  set_power_activity $option $object -density $density -duty $duty
  incr annotated
}
close $handle
puts "FIGURE shift_activity_pins $annotated"
if {$annotated == 0} { fail "no activity in $activity" }
if {[llength $unknown]} {
  fail "[llength $unknown] activity names are not in $def_file, first [lindex $unknown 0]"
}

# ----------------------------------------------------------------------------
# SRAM power from the activity of its clock pin
# ----------------------------------------------------------------------------
# The clock pin's activity is that of the net's driver in the activity file.
# Densities are edges per ps, so the clock power in W is the energy of an
# edge times the density times 1e12.
proc clock_driver {inst} {
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return "pin [string map {\\ {}} [[$driver getInst] getName]/[[$driver getMTerm] getName]]"
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return "port [string map {\\ {}} [$port getName]]" }
  }
  return ""
}

set sram_count 0
set sram_clocked 0
set sram_total 0.0
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $macros [[$inst getMaster] getName]] < 0} continue
  incr sram_count
  set name [$inst getName]
  set label [string map {\\ {}} $name]
  set driver [clock_driver $inst]
  if {$driver eq ""} {
    lappend missing "SRAM $label: no driver on its clk net"
    continue
  }
  if {![dict exists $densities $driver]} {
    lappend missing "SRAM $label: no activity for its clock driver $driver in $activity"
    continue
  }
  set density [dict get $densities $driver]
  if {$density > 0} {
    set power [expr {$sram_idle + $sram_edge * $density * 1.0e12}]
    puts [format "NOTE SRAM %s clocked, %.4f edges/ns on clk: %.3f mW" $label [expr {1000.0 * $density}] [expr {1000.0 * $power}]]
    incr sram_clocked
  } else {
    set power $sram_idle
    puts [format "NOTE SRAM %s clock still, idle: %.3f mW" $label [expr {1000.0 * $power}]]
  }
  set_pdnsim_inst_power -inst $name -power $power
  set sram_total [expr {$sram_total + $power}]
}
if {$sram_count == 0} { fail "no SRAM in $def_file" }
if {[llength $missing]} {
  foreach miss $missing { puts "MISS $miss" }
  fail "[llength $missing] of $sram_count SRAM clock pins have no shift activity"
}
puts [format "FIGURE shift_sram_power_mw %.3f" [expr {1000.0 * $sram_total}]]
puts "FIGURE shift_srams_clocked $sram_clocked"

report_power > $report_dir/power.rpt
# The drop analysis replaces the SRAMs' Liberty power with their shift power
set power [sta::design_power [sta::cmd_scene]]
set cell_mw [expr {1000.0 * ([lindex $power 3] - [lindex $power 19])}]
set shift_mw [expr {$cell_mw + 1000.0 * $sram_total}]
puts [format "FIGURE shift_cell_power_mw %.3f" $cell_mw]
puts [format "FIGURE shift_power_mw %.3f" $shift_mw]
puts "FIGURE shift_srams $sram_count"

# ----------------------------------------------------------------------------
# Drop on each rail
# ----------------------------------------------------------------------------
set misses {}
foreach net {VDD VSS} {
  set voltages $report_dir/$net.voltage.csv
  file delete -force $voltages
  if {[catch {analyze_power_grid -net $net -vsrc ${sources}$net.vsrc -voltage_file $voltages} error]} {
    fail "drop analysis of $net stopped: $error"
  }

  # Worst node: lowest on the power rail, highest on the ground rail
  set handle [open $voltages]
  gets $handle
  set worst ""
  while {[gets $handle line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} { set worst $drop }
  }
  close $handle
  if {$worst eq ""} { fail "no node voltage for $net" }

  set pct [expr {100.0 * $worst / $supply}]
  puts [format "FIGURE shift_ir_drop_%s_mv %.2f" [string tolower $net] [expr {1000.0 * $worst}]]
  puts [format "FIGURE shift_ir_drop_%s_pct %.3f" [string tolower $net] $pct]
  if {$pct > $limit_pct} {
    lappend misses [format "%s drops %.3f%% of %.2f V, limit %.1f%%" $net $pct $supply $limit_pct]
  }
}

foreach miss $misses { puts "MISS $miss" }
if {[llength $misses]} {
  puts "FAIL shift IR drop"
  exit 1
}
puts "PASS shift IR drop (limit $limit_pct% per rail)"
