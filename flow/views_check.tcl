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
# of the netlist with the same direction, each with a shape on the die
# edge, and supply pins on M9.
if {$view eq "lef"} {
  read_lef $tech_lef
  read_lef $::env(LEF)
  set master [[ord::get_db] findMaster cobalt_wme]
  if {$master eq "NULL"} { fail "no macro cobalt_wme in $::env(LEF)" }
  if {[$master getType] ne "BLOCK"} { fail "cobalt_wme is of class [$master getType]" }

  set handle [open $::env(DEF) r]
  set die {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      break
    }
  }
  close $handle
  if {![llength $die]} { fail "no DIEAREA in $::env(DEF)" }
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
    dict set seen $name 1
  }
  foreach name [dict keys $ports] {
    if {![dict exists $seen $name]} { fail "port $name has no pin" }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $supplies $supply $bump_layer]} { fail "supply pin $supply has no shape on $bump_layer" }
  }
  puts [format "views lef: %s is %.3f x %.3f um, %d signal pins, VDD and VSS on %s" [$master getName] \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [dict size $seen] $bump_layer]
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
  foreach cell [get_cells * -filter "ref_name =~ SDFH*"] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $listed $name]} { fail "scan flop $name is on no chain" }
    incr scan_flops
  }
  if {$scan_flops != [dict size $listed]} { fail "[dict size $listed] flops on chains, $scan_flops scan flops in the netlist" }
  puts "views netlist: [llength [dict get $chains chains]] chains hold all $scan_flops scan flops"
  puts "PASS views netlist"
  exit 0
}

fail "unknown view $view"
