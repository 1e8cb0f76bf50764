# ============================================================================
# pdn.tcl : power grid from M1 rails to the M8 and M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M8 and M9 carry power only, and the block's supply pins lie on M9 under the
# bumps. The M5 straps end at the keep-out obstruction, so cells around it are
# fed from M6 and above. On M5 to M7 the straps of the two rails stand in
# pairs, which leaves the signal tracks between pairs whole. On M8 and M9
# each rail's straps sit half a pitch from the other's.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.000 -spacing 0.544
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 1.000 \
  -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 1.000 \
  -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened to keep the via spacing rules of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro. Dense M5 straps over
# the macro tap every bar many times, and M6 takes them up as in the core.
# They keep clear of the macro's west and east edges, because the signal
# pins on one of them are reached on M4 and M5.
set sram_width {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend sram_width [ord::dbu_to_microns [$master getWidth]]
}
set sram_width [tcl::mathfunc::min {*}$sram_width]
set sram_pair [expr {2 * $sram_m5_width + 0.072}]
set sram_straps [expr {int(($sram_width - 2 * $sram_m5_clear - $sram_pair) / $sram_m5_pitch) + 1}]

define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_clear \
  -spacing 0.072 -number_of_straps $sram_straps
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
