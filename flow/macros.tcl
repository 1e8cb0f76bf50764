# ============================================================================
# macros.tcl : SRAM placement from the data flow
# ============================================================================
# Every SRAM has its pins on the west edge on M4 in R0, and on the east edge
# in MY. Only those two orientations keep the pins on horizontal M4.

set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Macros by the unit that owns them, in name order
set banks {}
set stores {}
set patterns {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  # Escapes in names of generate blocks are dropped for matching
  set plain [string map {\\ {}} $name]
  if {[string match "u_delay_buffer/*" $plain]} {
    lappend banks $name
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane/} $plain -> lane]} {
    dict lappend stores $lane $name
  } elseif {[string match "u_pattern_mem/*" $plain]} {
    lappend patterns $name
  } else {
    error "macro $name belongs to no unit with a planned place"
  }
}
set banks [lsort -dictionary $banks]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# ----------------------------------------------------------------------------
# Delay-buffer banks
# ----------------------------------------------------------------------------
# Flush with the north edge in the north-east corner, as two pairs whose pins
# face a channel of their own: bank 0 (MY) | channel | bank 1 (R0), then
# bank 2 (MY) | channel | bank 3 (R0). Banks 1 and 2 stand back to back.
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_y [expr {$core_y1 - $bank_height}]
set bank_x0 [expr {$core_x1 - 4 * $bank_width - 2 * $bank_channel}]
set bank_places [list \
  $bank_x0 MY \
  [expr {$bank_x0 + $bank_width + $bank_channel}] R0 \
  [expr {$bank_x0 + 2 * $bank_width + $bank_channel}] MY \
  [expr {$core_x1 - $bank_width}] R0]
foreach name $banks {x orient} $bank_places {
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orient
}

# The pins of two banks, about 800 nets, leave each channel at its south
# mouth. A soft blockage keeps logic out of the channel and out of the mouth
# below it, so that their tracks are left to those nets, while repair may
# still put buffers there.
set block [ord::get_db_block]
foreach west [list $bank_x0 [expr {$bank_x0 + 2 * $bank_width + $bank_channel}]] {
  set channel [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$west + $bank_width}]] [ord::microns_to_dbu [expr {$bank_y - $bank_mouth}]] \
    [ord::microns_to_dbu [expr {$west + $bank_width + $bank_channel}]] [ord::microns_to_dbu $core_y1]]
  $channel setSoft
}

# ----------------------------------------------------------------------------
# Lane stores
# ----------------------------------------------------------------------------
# Three lanes stand around the keep-out: lane 0 north-west, lane 1
# north-east, towards the banks, and lane 2 south-west, beside the pattern
# memory. The south-east quadrant is left to the splicer and the egress.
# Each lane's two stores are stacked on the outer edge of its quadrant with
# their pins towards the lane logic. The two stores of a lane stand
# store_gap apart, because a pin at the shared edge broke the M4 spacing to
# the other store when they abutted. The west stores are flush with the
# west edge. Lane 1's stores stand back to back with bank 0.
dict for {lane names} $stores {
  set names [lsort -dictionary $names]
  lassign [macro_size [lindex $names 0]] store_width store_height
  if {$lane % 2 == 0} {
    set x $core_x0
    set orient MY
  } else {
    set x [expr {$bank_x0 - $store_width}]
    set orient R0
  }
  if {$lane < 2} {
    set y [expr {$core_y1 - 2 * $store_height - $store_gap}]
  } else {
    set y $core_y0
  }
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set y [expr {$y + $store_height + $store_gap}]
  }
}

# ----------------------------------------------------------------------------
# Pattern memory
# ----------------------------------------------------------------------------
# South of the keep-out and flush with the south edge, pins west towards the
# register block
foreach name $patterns {
  lassign [macro_size $name] pattern_width pattern_height
  set x [expr {$keepout_x + $keepout_size / 2.0 - $pattern_width / 2.0}]
  place_macro -macro_name $name -location [list $x $core_y0] -orientation R0
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
