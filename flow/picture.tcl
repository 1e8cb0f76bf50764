# ============================================================================
# picture.tcl : layout picture of signals, macros and the keep-out
# ============================================================================
source flow/settings.tcl

read_lef $tech_lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# ----------------------------------------------------------------------------
# What is shown
# ----------------------------------------------------------------------------
# The supply mesh and its M9 pins cover the whole die, so they are dropped
# from this session, and the cells, macros and signal wires show through.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# Keep-out outlined on M9, which carries nothing else once the mesh is gone
set outline [odb::dbNet_create $block keepout_outline]
$outline setSpecial
set wire [odb::dbSWire_create $outline ROUTED]
set layer [[$block getTech] findLayer M9]
set width [expr {[$block getDbUnitsPerMicron] / 2}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([ord::dbu_to_microns [$box getDX]] - $keepout_size) > 0.01} continue
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $width}] STRIPE
  odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $width}] $x1 $y1 STRIPE
  odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE
  odb::dbSBox_create $wire $layer [expr {$x1 - $width}] $y0 $x1 $y1 STRIPE
}

# Microns per pixel: 0.15 for a close look, 0.45 for the README
set resolution 0.15
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE)
