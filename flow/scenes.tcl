# ============================================================================
# scenes.tcl : both modes at the slow, typical and fast corner
# ============================================================================

# ----------------------------------------------------------------------------
# Liberty at SS (0.63 V, 100 C), TT and FF
# ----------------------------------------------------------------------------
# The SRAM views exist at one corner only, so every corner reads the same.
define_corners slow typical fast
set corner_libs {}
foreach {corner code} {slow SS typical TT fast FF} {
  foreach vt $vt_flavours {
    foreach {group issue} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      set file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_$issue
      read_liberty -corner $corner $file
      dict lappend corner_libs $corner $file
    }
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
    dict lappend corner_libs $corner $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------
# The SRAM arcs keep the slow corner's derate in the typical and fast scenes
# too. It only moves their late arcs there, and no setup is repaired at FF.
# Behind a built tree the constraints are read a second time, because the
# port delays count from the mean clock arrival in each scene, which needs
# the scenes to exist.
proc read_modes {} {
  global corner_libs
  set ::SIGNOFF_ROLE slow
  if {"func_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
    foreach mode {func shift} {
      read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach mode {func shift} {
      foreach corner {slow typical fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
      }
    }
    clock_slew_limit
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
  }
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
  }
  clock_slew_limit
}

# ----------------------------------------------------------------------------
# Clock slew limit
# ----------------------------------------------------------------------------
proc clock_slew_limit {} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition -clock_path $::clock_slew_limit [all_clocks]
  }
  set_mode func
}
