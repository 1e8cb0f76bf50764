# ============================================================================
# floorplan.tcl : outline, keep-out, macros, pins, taps and power grid
# ============================================================================
source flow/settings.tcl
source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design cobalt_wme
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Until the outline is frozen it follows the netlist: the synthesized cell
# area grows by the measured placement share, and cells and macros fill the
# core to the target. The core height steps by 2.16 um, which keeps the die
# at exactly 3:2 and the core width on the site grid.
if {!$outline_frozen} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } else {
      set cell_area [expr {$cell_area + $size}]
    }
  }
  set needed [expr {($cell_area * $placed_growth + $macro_area) / ($target_util / 100.0)}]
  set core_height 0.0
  set core_width 0.0
  while {$core_width * $core_height < $needed} {
    set core_height [expr {$core_height + 2.16}]
    set core_width [expr {1.5 * ($core_height + 2 * $core_margin) - 2 * $core_margin}]
  }

  # One step moves the utilization by about 1.2 points, so take the step
  # whose area lies nearest the target, below it or above
  set smaller_height [expr {$core_height - 2.16}]
  set smaller_width [expr {1.5 * ($smaller_height + 2 * $core_margin) - 2 * $core_margin}]
  if {$needed - $smaller_width * $smaller_height < $core_width * $core_height - $needed} {
    set core_height $smaller_height
    set core_width $smaller_width
  }
  puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height]
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
set keepout_x [expr {$die_width / 3.0 - $keepout_size / 2.0}]
set keepout_y [expr {$die_height / 2.0 - $keepout_size / 2.0}]
set keepout [list $keepout_x $keepout_y \
  [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]

create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}

# A ring free of logic around the keep-out, because the gcells on its edge
# have only part of their tracks below M6 and overflowed with the pins of
# the cells beside it. It is soft, since the end caps of the split rows lie
# in it.
create_blockage -soft -region [list [expr {$keepout_x - $keepout_halo}] [expr {$keepout_y - $keepout_halo}] \
  [expr {$keepout_x + $keepout_size + $keepout_halo}] [expr {$keepout_y + $keepout_size + $keepout_halo}]]

# Rows are split at the keep-out, so that no M1 or M2 rail crosses it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_x0 - $row_x0) / $site_width}]
  set east_x [expr {$row_x0 + int(ceil(double($keep_x1 - $row_x0) / $site_width)) * $site_width}]
  set east_sites [expr {($row_x1 - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
}

# ----------------------------------------------------------------------------
# Macros, pins, taps and grid
# ----------------------------------------------------------------------------
source flow/macros.tcl
source flow/pins.tcl

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_row_cut_y

source flow/pdn.tcl

write_db  $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
