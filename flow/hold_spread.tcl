# ============================================================================
# hold_spread.tcl : hold slack of every near endpoint at FF, as the flow reads it
# ============================================================================
source flow/settings.tcl
source flow/scenes.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Endpoints within HOLD_WINDOW ps, one path each, for each mode at FF
foreach mode {func shift} {
  report_checks -path_delay min -scenes ${mode}_fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_WINDOW) -format end -digits 2 > $::env(OUT_DIR)/hold_${mode}_fast.rpt
}
