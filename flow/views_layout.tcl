# ============================================================================
# views_layout.tcl : abstract, netlist, parasitics, chains and mode SDCs
# ============================================================================
source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FINAL_DB)
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# Every routing layer in use is blocked over the whole block, so the top
# routes across it on no layer below M8.
write_abstract_lef -bloat_occupied_layers $out_dir/cobalt_wme.lef

# The abstract gives the supply pins on M9 alone, so the M8 straps are added
# to them, for a top that joins the grid on M8 as well.
set handle [open $out_dir/cobalt_wme.lef r]
set abstract [read $handle]
close $handle
foreach name {VDD VSS} {
  set rects {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
    }
  }
  if {![llength $rects]} { error "views: no M8 strap of $name" }
  set pattern "(  PIN $name\n(?:\[^\n\]*\n)*?    PORT\n)"
  if {![regsub $pattern $abstract "\\1      LAYER M8 ;\n[join $rects \n]\n" abstract]} { error "views: no pin $name in the abstract" }
  puts "views: [llength $rects] M8 straps added to pin $name"
}
set handle [open $out_dir/cobalt_wme.lef w]
puts -nonewline $handle $abstract
close $handle

# ----------------------------------------------------------------------------
# Netlist without taps and filler
# ----------------------------------------------------------------------------
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { dict set physical_only [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical_only] $out_dir/cobalt_wme.v
puts "views: netlist without [join [lsort [dict keys $physical_only]] {, }]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform's rules hold one RC model, so the one extraction serves the
# SS, TT and FF views alike.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/cobalt_wme.spef

# ----------------------------------------------------------------------------
# Modes at SS on the extracted wires
# ----------------------------------------------------------------------------
set ::SIGNOFF_ROLE slow
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
}
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
}
read_spef $out_dir/cobalt_wme.spef
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
  write_sdc -mode $mode -digits 3 $out_dir/cobalt_wme_$mode.sdc
}

# ----------------------------------------------------------------------------
# Scan chains, traced from each scan-in port
# ----------------------------------------------------------------------------
# A scan path may pass buffers and inverters that hold repair or the enable
# tree put in, so each net is followed through them to the next SI pin or
# to a port. Repair also uses the clock inverters (CKINVDC) as data
# inverters. SDFH stores SI and drives only QN, so every flop inverts.
proc chain_reach {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inverted] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $cell]} {
      lappend found [list flop [$inst getName] $inverted]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set step [string match *INV* $cell]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_reach [$output getNet] [expr {$inverted ^ $step}]]
        }
      }
    }
  }
  return $found
}

sta::set_cmd_mode shift
set chains {}
set chain_count [expr {4 * $scan_chains_per_group}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "test_scan_in\[$chain\]"
  set scan_out "test_scan_out\[$chain\]"
  set net [[$block findBTerm $scan_in] getNet]
  set inverted 0
  set flops {}
  while 1 {
    set reached [chain_reach $net $inverted]
    set next [lsearch -exact -all -inline -index 0 $reached flop]
    if {[llength $next] > 1} { error "views: chain $chain forks after [lindex $flops end]" }
    if {[llength $next] == 1} {
      lassign [lindex $next 0] kind name inverted
      set inverted [expr {!$inverted}]
      lappend flops $name
      set net [[[$block findInst $name] findITerm QN] getNet]
      continue
    }
    set end [lsearch -exact -inline -index 1 $reached $scan_out]
    if {$end eq ""} { error "views: chain $chain does not reach $scan_out after [lindex $flops end]" }
    set inverted [lindex $end 2]
    break
  }

  # The chain's shift clock, which must be one for every flop
  set clocks {}
  foreach name $flops {
    foreach clock [get_property [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"] clocks] {
      dict set clocks [get_name $clock] 1
    }
  }
  if {[dict size $clocks] != 1} { error "views: chain $chain shifts on [list [dict keys $clocks]]" }
  set clock [dict keys $clocks]
  if {![regexp {^test_clk(\d)$} $clock -> phase]} { error "views: chain $chain shifts on $clock" }
  set rise [format %.1f [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]]
  lappend chains [list $chain $scan_in $scan_out $clock $phase $rise $inverted $flops]
  puts "views: chain $chain on $clock (phase $phase, rising at $rise ps), [llength $flops] flops"
}

# ----------------------------------------------------------------------------
# Chain definitions in JSON
# ----------------------------------------------------------------------------
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set file [open $out_dir/cobalt_wme_chains.json w]
puts $file "\{"
puts $file "  \"design\": \"cobalt_wme\","
puts $file "  \"scan_enable\": {\"port\": \"test_scan_en\", \"shift\": 1},"
puts $file "  \"test_mode\": {\"port\": \"test_mode\", \"shift\": 1},"
puts $file "  \"shift_period_ps\": [format %g [sta::time_sta_ui [[sta::find_clock test_clk0] period]]],"
puts $file "  \"chains\": \["
set separator ""
foreach entry $chains {
  lassign $entry chain scan_in scan_out clock phase rise inverted flops
  puts -nonewline $file $separator
  puts $file "    \{\"chain\": $chain, \"scan_in\": [json_string $scan_in], \"scan_out\": [json_string $scan_out],"
  puts $file "     \"clock\": [json_string $clock], \"phase\": $phase, \"rise_ps\": [format %g $rise], \"edge\": \"rise\","
  puts $file "     \"length\": [llength $flops], \"inverted\": $inverted,"
  puts -nonewline $file "     \"flops\": \[[join [lmap name $flops {json_string [string map {\\ {}} $name]}] {, }]\]\}"
  set separator ",\n"
}
puts $file ""
puts $file "  \]"
puts $file "\}"
close $file
