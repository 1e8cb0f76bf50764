# ============================================================================
# libraries.tcl : slow-corner Liberty and LEF views for the layout
# ============================================================================

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Liberty at SS, 0.63 V, 100 C
# ----------------------------------------------------------------------------
foreach vt $vt_flavours {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}
