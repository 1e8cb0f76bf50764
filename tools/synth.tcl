# ============================================================================
# synth.tcl : gatesyn synthesis of cobalt_wme at the slow corner
# ============================================================================
# Arguments: RTL file list, SDC, output folder, thread count
lassign $argv file_list sdc_file out_dir threads

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT is named first, so flops and clock buffers come from LVT and the
# time unit is ps. Macros come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
# The small xp cells are barred to ease pin access, as the platform does.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their RTL names and stay even when constant or equal, so
# that the sign-off RTL check can pair them. Flops keep the RTL polarity
# for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules, for the cell count per unit and for placement by
# name. The clock selects stay too, since scan finds the phase groups by them.
set_keep_hierarchy {ts_ingress delay_buffer wm_lane splicer ts_egress pattern_mem ahb_slave csr mbist clock_select}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
set sources {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
read_rtl -top cobalt_wme {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesize and write
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                 > $out_dir/results.rpt
report_cell_usage              > $out_dir/cells_by_unit.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
write_netlist $out_dir/cobalt_wme.v
