# ============================================================================
# views_timing.tcl : Liberty timing models of both modes at one corner
# ============================================================================
source flow/settings.tcl

set corner  $::env(CORNER)
set code    [string toupper $corner]
set out_dir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# One corner's Liberty
# ----------------------------------------------------------------------------
# Only this corner is loaded, because with several corners in one session
# every model takes the slow clock-to-output. The SRAM views are typical
# only and serve every corner.
read_lef $tech_lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt $vt_flavours {
  foreach {group issue} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_$issue
  }
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}
set libraries [lmap library [get_libs *] {get_name $library}]

read_db $::env(FINAL_DB)

# ----------------------------------------------------------------------------
# Modes on the extracted wires
# ----------------------------------------------------------------------------
# The constraints are copies without set_driving_cell, since the model
# would count the port driver into every arc. The SRAM derate follows the
# corner's role.
set ::SIGNOFF_ROLE [dict get {ss slow tt typical ff fast} $corner]
foreach mode {func shift} {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}
foreach mode {func shift} {
  define_scene $mode -mode $mode -liberty $libraries
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
puts "views: both modes at $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The model's header takes 0.70 V and 25 C at every corner, so the corner's
# own voltage and temperature are copied in from the cells' Liberty.
set handle [open $lib_dir/asap7sc7p5t_SEQ_LVT_${code}_nldm_220123.lib r]
set cells [read $handle 20000]
close $handle
regexp {nom_voltage\s*:\s*([\d.]+)} $cells -> volts
regexp {nom_temperature\s*:\s*(-?[\d.]+)} $cells -> degrees

foreach mode {func shift} {
  set file $out_dir/cobalt_wme_${mode}_$corner.lib
  write_timing_model -scene $mode -library_name cobalt_wme_${mode}_$corner $file
  set handle [open $file r]
  set model [read $handle]
  close $handle
  regsub {nom_voltage : [\d.]+;} $model "nom_voltage : $volts;" model
  regsub {nom_temperature : -?[\d.]+;} $model "nom_temperature : $degrees;" model
  regsub {voltage_map\("VDD", [\d.]+\);} $model "voltage_map(\"VDD\", $volts);" model
  set handle [open $file w]
  puts -nonewline $handle $model
  close $handle
  puts "views: $file at $volts V and $degrees C"
}
