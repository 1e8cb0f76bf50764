# ============================================================================
# views_check.tcl : hand-off views read back and compared
# ============================================================================
source flow/settings.tcl

set view    $::env(VIEW)
set netlist $::env(NETLIST)
set out_dir $::env(OUT_DIR)

proc fail {message} {
  puts "FAIL views $::view: $message"
  exit 1
}

# Port bits of the netlist's top module, from its declarations
proc netlist_ports {file} {
  set ports {}
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line] || [regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} continue
    if {$high eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  close $handle
  return $ports
}

set ports [netlist_ports $netlist]
if {![dict size $ports]} { fail "no ports found in $netlist" }

# ----------------------------------------------------------------------------
# LEF abstract in OpenROAD
# ----------------------------------------------------------------------------
# The block must have the die of the final DEF, one pin for every port bit
# of the netlist with the same direction, each with the layer and shape of
# its DEF pin on the die edge, supply pins on M8 and M9, the keep-out's
# blockages of the DEF under obstructions, and obstructions over the whole
# block on every routing layer.
if {$view eq "lef"} {
  read_lef $tech_lef
  read_lef $::env(LEF)
  set master [[ord::get_db] findMaster cobalt_wme]
  if {$master eq "NULL"} { fail "no macro cobalt_wme in $::env(LEF)" }
  if {[$master getType] ne "BLOCK"} { fail "cobalt_wme is of class [$master getType]" }

  # Die, signal pins and layer blockages of the DEF, in database units
  set handle [open $::env(DEF) r]
  set die {}
  set def_pins {}
  set blockages {}
  set section ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {[regexp {^(PINS|BLOCKAGES) } $line -> section]} {
    } elseif {[regexp {^END (PINS|BLOCKAGES)} $line]} {
      set section ""
    } elseif {$section eq "PINS"} {
      if {[regexp {^\s+- (\S+) \+ NET} $line -> pin]} {
        set special [string match "*SPECIAL*" $line]
        set shape {}
      } elseif {$special} {
      } elseif {[regexp {^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$} $line -> layer x0 y0 x1 y1]} {
        set shape [list $layer $x0 $y0 $x1 $y1]
      } elseif {[regexp {^\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> x y orient]} {
        if {$orient ne "N" || ![llength $shape]} { fail "DEF pin $pin is not read: $line" }
        lassign $shape layer x0 y0 x1 y1
        dict set def_pins $pin [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      } elseif {![regexp {^\s+\+ PORT\s*$} $line]} {
        fail "DEF pin line not read: $line"
      }
    } elseif {$section eq "BLOCKAGES" && [regexp {^\s+- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      dict lappend blockages [list $x0 $y0 $x1 $y1] $layer
    }
  }
  close $handle
  if {![llength $die]} { fail "no DIEAREA in $::env(DEF)" }
  if {![dict size $def_pins]} { fail "no signal pin in $::env(DEF)" }
  if {[list [$master getWidth] [$master getHeight]] ne $die} {
    fail "macro is [$master getWidth] x [$master getHeight], the DEF die $die (database units)"
  }

  set seen {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] { dict set supplies $name [[$box getTechLayer] getName] 1 }
      }
      continue
    }
    if {![dict exists $ports $name]} { fail "pin $name is not a port of the netlist" }
    set direction [string tolower [$mterm getIoType]]
    if {$direction ne [dict get $ports $name]} { fail "pin $name is $direction, the netlist port [dict get $ports $name]" }
    set on_edge 0
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [lindex $die 0] || [$box yMax] == [lindex $die 1]} {
          set on_edge 1
        }
      }
    }
    if {!$on_edge} { fail "pin $name has no shape on the die edge" }
    if {![dict exists $def_pins $name]} { fail "pin $name is not a pin of the DEF" }
    set shapes {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$shapes ne [list [dict get $def_pins $name]]} {
      fail "pin $name has [list $shapes], the DEF [list [dict get $def_pins $name]] (database units)"
    }
    dict set seen $name 1
  }
  foreach name [dict keys $ports] {
    if {![dict exists $seen $name]} { fail "port $name has no pin" }
  }
  foreach supply {VDD VSS} {
    foreach layer {M8 M9} {
      if {![dict exists $supplies $supply $layer]} { fail "supply pin $supply has no shape on $layer" }
    }
  }

  # Obstructions: each layer's boxes must cover the keep-out blockage of the
  # DEF on that layer, and the whole block on every routing layer
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  proc covered {boxes area} {
    lassign $area x0 y0 x1 y1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} { return 1 }
    }
    return 0
  }
  set keepout_layers {}
  dict for {area layers} $blockages {
    foreach layer $layers {
      if {![dict exists $obstructions $layer] || ![covered [dict get $obstructions $layer] $area]} {
        fail "the DEF blockage on $layer at $area (database units) has no obstruction"
      }
      lappend keepout_layers $layer
    }
  }
  if {![llength $keepout_layers]} { fail "no layer blockage in $::env(DEF)" }
  for {set level 1} {$level <= 9} {incr level} {
    if {![dict exists $obstructions M$level] || ![covered [dict get $obstructions M$level] [list 0 0 {*}$die]]} {
      fail "M$level is not obstructed over the whole block"
    }
  }
  puts [format "views lef: %s is %.3f x %.3f um, %d signal pins as in the DEF, VDD and VSS on M8 and M9" [$master getName] \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [dict size $seen]]
  puts "views lef: keep-out obstructed on [join [lsort -unique $keepout_layers] {, }], M1 to M9 over the whole block"
  puts "PASS views lef"
  exit 0
}

# ----------------------------------------------------------------------------
# Liberty models in OpenSTA, slow against fast
# ----------------------------------------------------------------------------
# The three models are read as corners of one session, and the block is
# timed inside a wrapper of its ports. The clock-to-output of TS out must
# fall from SS to TT to FF, or a model took another corner's delays.
if {$view eq "liberty"} {
  set models {}
  foreach corner {ss tt ff} variable {SLOW_LIB TYPICAL_LIB FAST_LIB} {
    dict set models $corner $::env($variable)
  }
  define_corners {*}[dict keys $models]
  dict for {corner file} $models {
    read_liberty -corner $corner $file
  }

  set wrapper [open $out_dir/views_wrapper.v w]
  puts $wrapper "module views_wrapper ([join [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name {}}]] {, }]);"
  set bus_direction {}
  set bus_bits {}
  dict for {name direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict set bus_direction $bus $direction
      dict lappend bus_bits $bus $bit
    } else {
      puts $wrapper "  $direction $name;"
    }
  }
  dict for {bus bits} $bus_bits {
    puts $wrapper "  [dict get $bus_direction $bus] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
  }
  puts $wrapper "  cobalt_wme u_block ([join [lmap name [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name {}}]] {string cat .$name ($name)}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  read_verilog $out_dir/views_wrapper.v
  link_design views_wrapper
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  # The models carry the block's clock tree as their own arcs, which only a
  # propagated clock adds to the clock-to-output
  set_propagated_clock [all_clocks]
  set_output_delay 0 -clock core_clk [get_ports {ts_out_tdata[*] ts_out_tvalid ts_out_tlast}]

  set previous {}
  dict for {corner file} $models {
    sta::with_output_to_variable path [list report_checks -path_delay max -corner $corner \
      -to [get_ports {ts_out_tdata[*] ts_out_tvalid ts_out_tlast}] -format end -digits 2]
    if {![regexp {ts_out_\S+(?:\s+\(output\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $path -> required arrival slack]} {
      fail "no path from core_clk to TS out at $corner in [file tail $file]"
    }
    puts [format "views liberty: %s clock to TS out %.2f ps (%s)" $corner $arrival [file tail $file]]
    if {$previous ne "" && $arrival >= [lindex $previous 1]} {
      fail "clock to TS out at $corner ($arrival ps) is not below [lindex $previous 0] ([lindex $previous 1] ps)"
    }
    set previous [list $corner $arrival]
  }
  puts "PASS views liberty"
  exit 0
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and scan chains in OpenSTA
# ----------------------------------------------------------------------------
# Every net of the netlist that has a load must carry parasitics, and the
# chain definitions must name every scan flop of the netlist once, in chains
# of the lengths that scan insertion reported.
if {$view eq "netlist"} {
  foreach vt $vt_flavours {
    foreach {group issue} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$issue
    }
  }
  foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $netlist
  link_design cobalt_wme
  read_spef $::env(SPEF)

  # A driver without parasitics passes only where its net has no load, as
  # on the unused carry outputs of full adders
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "no annotation report" }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} { fail "no annotation report" }
  if {$partial > 0} { fail "$partial drivers with parasitics in part" }
  set loaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      puts "views netlist: $name drives [get_full_name $net] without parasitics"
      incr loaded
    }
  }
  if {$loaded} { fail "$loaded loaded nets without parasitics" }
  puts "views netlist: parasitics on every loaded net, $unannotated drivers without load or parasitics"

  package require json
  set handle [open $::env(CHAINS) r]
  set chains [json::json2dict [read $handle]]
  close $handle
  set reported {}
  set handle [open $::env(SCAN_REPORT) r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+(\d+)\s+(\d+)\s+(\d+)\s+\S+\s+\S+\s*$} $line -> chain group length]} {
      dict set reported $chain $length
    }
  }
  close $handle

  set listed {}
  foreach chain [dict get $chains chains] {
    set number [dict get $chain chain]
    set flops [dict get $chain flops]
    if {[llength $flops] != [dict get $chain length]} { fail "chain $number lists [llength $flops] flops, length [dict get $chain length]" }
    if {![dict exists $reported $number] || [dict get $reported $number] != [llength $flops]} {
      fail "chain $number has [llength $flops] flops, scan insertion reported [expr {[dict exists $reported $number] ? [dict get $reported $number] : {none}}]"
    }
    foreach flop $flops {
      if {[dict exists $listed $flop]} { fail "$flop is on chains [dict get $listed $flop] and $number" }
      dict set listed $flop $number
    }
  }
  set scan_flops 0
  set flop_cells {}
  foreach cell [get_cells * -filter "ref_name =~ SDFH*"] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $listed $name]} { fail "scan flop $name is on no chain" }
    dict set flop_cells $name $cell
    incr scan_flops
  }
  if {$scan_flops != [dict size $listed]} { fail "[dict size $listed] flops on chains, $scan_flops scan flops in the netlist" }
  puts "views netlist: [llength [dict get $chains chains]] chains hold all $scan_flops scan flops"

  # Order: each SI pin, traced back through buffers and inverters, must be
  # driven by the flop before it, the first by the scan-in port, and the
  # scan-out port by the last flop. The inverters passed and the flops,
  # which all invert, must give the chain's inversion.
  proc scan_driver {object {net ""}} {
    set inverters 0
    while 1 {
      if {$net eq ""} { set net [get_nets -quiet -of_objects $object] }
      if {$net eq ""} { return none }
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $ports]} { return [list port [get_full_name [lindex $ports 0]] $inverters] }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} { return none }
      set cell [get_cells -of_objects $drivers]
      if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name] -> kind]} {
        if {[string match *INV $kind]} { incr inverters }
        set object [get_pins -of_objects $cell -filter "direction == input"]
        set net ""
        continue
      }
      return [list flop [string map {\\ {}} [get_full_name $cell]] $inverters]
    }
  }
  foreach chain [dict get $chains chains] {
    set number [dict get $chain chain]
    set previous [list port [dict get $chain scan_in]]
    set inversions [llength [dict get $chain flops]]
    foreach flop [dict get $chain flops] {
      set found [scan_driver [get_pins -of_objects [dict get $flop_cells $flop] -filter "lib_pin_name == SI"]]
      if {[lrange $found 0 1] ne $previous} { fail "chain $number: $flop shifts from [list [lrange $found 0 1]], not from [list $previous]" }
      incr inversions [lindex $found 2]
      set previous [list flop $flop]
    }
    # A port's net carries the port's name in the written netlist
    set found [scan_driver {} [get_nets [dict get $chain scan_out]]]
    if {[lrange $found 0 1] ne $previous} { fail "chain $number: [dict get $chain scan_out] is driven by [list [lrange $found 0 1]], not [list $previous]" }
    incr inversions [lindex $found 2]
    if {$inversions % 2 != [dict get $chain inverted]} {
      fail "chain $number inverts [expr {$inversions % 2}] from scan-in to scan-out, the chain file [dict get $chain inverted]"
    }
  }
  puts "views netlist: every chain in the listed order from its scan-in to its scan-out port, with its inversion"

  # Each corner's SPEF must annotate the netlist as the extraction does
  foreach spef $::env(CORNER_SPEFS) {
    read_spef $spef
    sta::with_output_to_variable again { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $again -> count] || $count != $unannotated} {
      fail "[file tail $spef] leaves [expr {[info exists count] ? $count : {an unknown number of}}] drivers without parasitics, the extraction $unannotated"
    }
  }
  puts "views netlist: [llength $::env(CORNER_SPEFS)] corner SPEFs annotate as the extraction"
  puts "PASS views netlist"
  exit 0
}

# ----------------------------------------------------------------------------
# SDC views in OpenSTA
# ----------------------------------------------------------------------------
# The mode's SDC view must give the clocks and case analysis of the mode's
# constraints and leave no path of the netlist unchecked.
proc sdc_commands {file} {
  set handle [open $file r]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  return [split $text "\n"]
}

proc cell_libraries {code} {
  foreach vt $::vt_flavours {
    foreach {group issue} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      read_liberty $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_$issue
    }
  }
  foreach macro $::macro_names {
    read_liberty $::lib_dir/$macro.lib
  }
}

if {$view eq "sdc"} {
  set mode $::env(MODE)
  set expected_clocks {}
  set expected_cases {}
  foreach line [sdc_commands constraints/$mode.sdc] {
    if {[regexp {^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+-waveform\s+\{([\d.]+)\s+([\d.]+)\}} $line -> name period rise fall]} {
      dict set expected_clocks $name [lmap value [list $period $rise $fall] {format %.1f $value}]
    }
    if {[regexp {^set_case_analysis (\d) \[get_ports \{?([^\]\}]+)\}?\]} $line -> value names]} {
      foreach name $names { dict set expected_cases $name $value }
    }
  }
  if {![dict size $expected_clocks]} { fail "no clock in constraints/$mode.sdc" }

  # The mode's own constraints and the view, as two modes of one session
  cell_libraries SS
  set libraries [lmap library [get_libs *] {get_name $library}]
  read_db $::env(FINAL_DB)
  set ::SIGNOFF_ROLE slow
  read_sdc -mode source constraints/$mode.sdc
  read_sdc -mode view $::env(SDC)
  define_scene source -mode source -liberty $libraries
  define_scene view -mode view -liberty $libraries
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc -mode source constraints/$mode.sdc

  set findings {}
  foreach side {source view} {
    sta::set_cmd_mode $side
    sta::with_output_to_variable text { check_setup -verbose }
    dict set findings $side [string trim $text]
  }
  set found [llength [regexp -all -inline {(?n)^Warning: .*$} [dict get $findings view]]]
  puts "views sdc: check_setup gives $found warnings on the view[expr {$found ? ":\n[dict get $findings view]" : ""}]"
  if {[dict get $findings view] ne [dict get $findings source]} {
    puts "views sdc: check_setup on the view:\n[dict get $findings view]"
    puts "views sdc: check_setup on constraints/$mode.sdc:\n[dict get $findings source]"
    fail "check_setup finds other unchecked paths in the view than in constraints/$mode.sdc"
  }

  set clocks {}
  foreach clock [all_clocks] {
    set waveform [lmap value [$clock waveform] {format %.1f [sta::time_sta_ui $value]}]
    dict set clocks [get_name $clock] [list [format %.1f [sta::time_sta_ui [$clock period]]] {*}$waveform]
  }
  if {[lsort -stride 2 $clocks] ne [lsort -stride 2 $expected_clocks]} {
    fail "clocks [list $clocks], constraints/$mode.sdc [list $expected_clocks]"
  }
  set cases {}
  foreach line [sdc_commands $::env(SDC)] {
    if {[regexp {^set_case_analysis (\d) \[get_ports \{?([^\]\}]+)\}?\]} $line -> value names]} {
      foreach name $names { dict set cases $name $value }
    }
  }
  if {[lsort -stride 2 $cases] ne [lsort -stride 2 $expected_cases]} {
    fail "case analysis [list $cases], constraints/$mode.sdc [list $expected_cases]"
  }
  puts "views sdc: $mode with [join [dict keys $clocks] {, }], case analysis on [dict size $cases] ports, check_setup as for constraints/$mode.sdc"

  # In shift, each chain's clock and phase must be the view's for every flop
  if {$mode eq "shift"} {
    # The layout tool has no JSON package, so the chain file is read
    # through Python, one line a chain and one a flop
    set listing [exec python3 -c {
import json, sys
for chain in json.load(open(sys.argv[1]))["chains"]:
    print("chain", chain["chain"], chain["clock"], chain["phase"], chain["rise_ps"])
    for flop in chain["flops"]:
        print("flop", flop)
} $::env(CHAINS)]
    set chains {chains {}}
    set entry {}
    foreach line [split $listing "\n"] {
      set kind [lindex [split $line] 0]
      if {$kind eq "chain"} {
        if {[dict size $entry]} { dict lappend chains chains $entry }
        lassign [split $line] -> number clock phase rise
        set entry [dict create chain $number clock $clock phase $phase rise_ps $rise flops {}]
      } elseif {$kind eq "flop"} {
        dict lappend entry flops [string range $line 5 end]
      } else {
        fail "chain listing line not read: $line"
      }
    }
    if {[dict size $entry]} { dict lappend chains chains $entry }
    if {![llength [dict get $chains chains]]} { fail "no chain in $::env(CHAINS)" }
    set instances {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set instances [string map {\\ {}} [$inst getName]] $inst
    }
    foreach chain [dict get $chains chains] {
      set number [dict get $chain chain]
      set clock [sta::find_clock [dict get $chain clock]]
      if {$clock eq "NULL"} { fail "chain $number: no clock [dict get $chain clock] in $::env(SDC)" }
      set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
      if {abs($rise - [dict get $chain rise_ps]) > 0.5 || "test_clk[dict get $chain phase]" ne [dict get $chain clock]} {
        fail "chain $number: phase [dict get $chain phase] at [dict get $chain rise_ps] ps, the view's [dict get $chain clock] rises at $rise ps"
      }
      foreach flop [dict get $chain flops] {
        if {![dict exists $instances $flop]} { fail "chain $number: no instance $flop" }
        set inst [dict get $instances $flop]
        set pin [sta::find_pin "[$inst getName]/CLK"]
        set names [lmap item [get_property $pin clocks] {get_name $item}]
        if {$names ne [list [dict get $chain clock]]} { fail "chain $number: $flop shifts on [list $names], not [dict get $chain clock]" }
      }
    }
    puts "views sdc: every flop of the chain file shifts on the clock and phase of its chain"
  }
  puts "PASS views sdc $mode"
  exit 0
}

# ----------------------------------------------------------------------------
# Port timing of a model against the block's own
# ----------------------------------------------------------------------------
# The mode's SDC view, without driving cells, exceptions and reference
# pins, times the ports of the final database on the extracted wires and
# then those of the model in a wrapper. Only the ports with a budget in the
# mode are compared, each by its worst setup and hold slack. The tolerance
# is half the flow's setup and hold margin.
set port_tolerance 5.0

proc port_constraints {file} {
  set kept {}
  foreach line [sdc_commands $file] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_load|set_propagated_clock) } $line]} {
      lappend kept $line
    } elseif {[regexp {^set_timing_derate -(early|late) [\d.]+$} $line]} {
      lappend kept $line
    } elseif {[regexp {^set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(\S+)\}\]$} $line -> kind value clock options port]} {
      regsub {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $options {} options
      lappend kept "set_${kind}_delay $value -clock \[get_clocks \{$clock\}\] $options \[get_ports \{$port\}\]"
    }
  }
  return $kept
}

proc budget_ports {mode} {
  if {$mode eq "func"} {
    return [get_ports {ts_in_* ts_out_* ahb_h*}]
  }
  return [get_ports {test_scan_in* test_scan_out*}]
}

proc port_slacks {mode} {
  set slacks {}
  foreach port [budget_ports $mode] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    dict set slacks [get_full_name $port] [list $setup $hold]
  }
  return $slacks
}

if {$view in {ports_flat ports}} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set table $out_dir/ports_${mode}_$corner.flat
  if {$view eq "ports_flat"} {
    cell_libraries [string toupper $corner]
    read_db $::env(FINAL_DB)
    read_spef $::env(SPEF)
  } else {
    read_lef $tech_lef
    read_lef $::env(LEF)
    read_liberty $::env(MODEL)
    set wrapper [open $out_dir/ports_wrapper.v w]
    puts $wrapper "module ports_wrapper ([join [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name {}}]] {, }]);"
    set bus_direction {}
    set bus_bits {}
    dict for {name direction} $ports {
      if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict set bus_direction $bus $direction
        dict lappend bus_bits $bus $bit
      } else {
        puts $wrapper "  $direction $name;"
      }
    }
    dict for {bus bits} $bus_bits {
      puts $wrapper "  [dict get $bus_direction $bus] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
    }
    puts $wrapper "  cobalt_wme u_block ([join [lmap name [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name {}}]] {string cat .$name ($name)}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out_dir/ports_wrapper.v
    link_design ports_wrapper
  }
  # The model's arcs are written without the derates, so the model takes
  # them from the constraints as the block does
  foreach command [port_constraints $::env(SDC)] {
    if {[catch {eval $command} error]} { fail "constraint not applied: $command ($error)" }
  }
  set_propagated_clock [all_clocks]
  set slacks [port_slacks $mode]
  if {![dict size $slacks]} { fail "no port with a budget in $mode" }

  if {$view eq "ports_flat"} {
    set handle [open $table w]
    dict for {port pair} $slacks { puts $handle [list $port {*}$pair] }
    close $handle
    puts "views ports: [dict size $slacks] ports of $mode timed flat at $corner"
    puts "PASS views ports_flat $mode $corner"
    exit 0
  }

  if {![file readable $table]} { fail "no flat port timing $table" }
  set handle [open $table r]
  set flat {}
  while {[gets $handle line] >= 0} { dict set flat [lindex $line 0] [lrange $line 1 2] }
  close $handle
  # A port without a path in the block (the unread AHB inputs) must have
  # none in the model either, and is listed
  proc untimed {slack} { expr {![string is double -strict $slack] || abs($slack) > 1e20} }
  set worst {0 {} {}}
  set misses 0
  set pathless {}
  dict for {port pair} $slacks {
    if {![dict exists $flat $port]} { fail "$port has no flat timing" }
    foreach check {setup hold} model $pair block [dict get $flat $port] {
      if {[untimed $model] && [untimed $block]} {
        lappend pathless "$port $check"
        continue
      }
      if {[untimed $model] || [untimed $block]} {
        fail "$port $check is timed on one side only (model $model, block $block)"
      }
      set gap [expr {abs($model - $block)}]
      if {$gap > [lindex $worst 0]} { set worst [list $gap $port $check] }
      if {$gap > $port_tolerance} {
        puts [format "views ports: %s %s slack %.2f ps in the model, %.2f ps in the block" $port $check $model $block]
        incr misses
      }
    }
  }
  if {[llength $pathless]} { puts "views ports: without a path in the block and the model: [join $pathless {, }]" }
  puts [format "views ports: %s at %s, %d ports, largest gap %.2f ps (%s %s), tolerance %.1f ps" \
    $mode $corner [dict size $slacks] {*}$worst $port_tolerance]
  if {$misses} { fail "$misses port checks of [file tail $::env(MODEL)] differ from the block by more than $port_tolerance ps" }
  puts "PASS views ports $mode $corner"
  exit 0
}

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------
# Each clock of the mode's constraints must have its worst setup path at SS
# and hold paths at SS and FF, and so must each port group with a budget in
# the mode. Every summary row must match the slack of its section.
if {$view eq "reports"} {
  set mode $::env(MODE)
  set required {}
  foreach line [sdc_commands constraints/$mode.sdc] {
    if {[regexp {^create_clock\s+-name\s+(\S+)} $line -> name]} { lappend required clock:$name }
  }
  set budgeted [dict get {func {ts_in ts_in_tready ts_out ahb_in ahb_out} shift {scan_in scan_out}} $mode]
  lappend required {*}[lmap name $budgeted {string cat ports: $name}]

  set handle [open $::env(REPORT) r]
  set text [read $handle]
  close $handle
  if {![regexp {\nsummary\n(.*?)\nend summary\n(.*)$} $text -> summary body]} { fail "no summary in $::env(REPORT)" }
  set rows {}
  foreach line [split $summary "\n"] {
    if {[regexp {^\s+(\S+)\s+(setup|hold)\s+(SS|FF)\s+no path$} $line -> name check corner]} {
      fail "no $check path at $corner for $name"
    }
    if {![regexp {^\s+(\S+)\s+(setup|hold)\s+(SS|FF)\s+(-?[\d.]+) ps$} $line -> name check corner slack]} {
      fail "summary line not read: $line"
    }
    dict set rows [list $name $check $corner] $slack
  }
  set sections [regexp -all -inline -indices {(?n)^section \S+ (?:setup|hold) (?:SS|FF)$} $body]
  if {[llength $sections] != [dict size $rows]} { fail "[llength $sections] sections for [dict size $rows] summary rows" }
  lappend sections [list [string length $body] [string length $body]]
  for {set index 0} {$index < [llength $sections] - 1} {incr index} {
    set from [lindex $sections $index 0]
    set next [lindex $sections $index+1 0]
    set part [string range $body $from [expr {$next - 1}]]
    regexp {^section (\S+) (\S+) (\S+)} $part -> name check corner
    set slacks [lmap {all value} [regexp -all -inline {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $part] {set value}]
    if {![llength $slacks]} { fail "section $name $check $corner has no slack" }
    set slack [tcl::mathfunc::min {*}$slacks]
    if {![dict exists $rows [list $name $check $corner]] || abs($slack - [dict get $rows [list $name $check $corner]]) > 0.05} {
      fail "section $name $check $corner gives $slack ps, its summary row does not"
    }
  }
  foreach name $required {
    foreach key [list [list $name setup SS] [list $name hold SS] [list $name hold FF]] {
      if {![dict exists $rows $key]} { fail "no [lrange $key 1 2] path for $name" }
    }
  }
  set worst_setup [tcl::mathfunc::min {*}[dict values [dict filter $rows script {key value} {expr {[lindex $key 1] eq "setup"}}]]]
  set worst_hold [tcl::mathfunc::min {*}[dict values [dict filter $rows script {key value} {expr {[lindex $key 1] eq "hold"}}]]]
  puts "views reports: $mode with [dict size $rows] sections, setup $worst_setup ps, hold $worst_hold ps at worst"
  puts "PASS views reports $mode"
  exit 0
}

fail "unknown view $view"
