# ============================================================================
# picture.tcl : layout picture from a placed DEF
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

save_image -resolution 0.1 $::env(PICTURE)
