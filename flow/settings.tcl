# ============================================================================
# settings.tcl : layout settings of cobalt_wme by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours  {L R}
set macro_names  {fakeram_256x128 fakeram7_128x64 fakeram_256x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core for 52% utilization of cells and macros, derived in runs/floorplan.rst.
# The die is exactly 3:2. The margin and the core height are multiples of
# 2.16 um, so that rows (0.27 um) and the SRAM pins on the M4 tracks
# (0.048 um) line up with the core edges.
set core_width      206.280
set core_height     136.080
set core_margin     2.160
set target_util     52.0
set site_name       asap7sc7p5t

# Monitor keep-out, centred at one third of the die width and half its height
set keepout_size    25.0
set keepout_layers  {M1 M2 M3 M4 M5}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_hor_layer   M4
set pin_ver_layer   M5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Channel between the delay-buffer banks of a pair, which their pins face.
# Rows under 14 um beside a macro get no taps.
set bank_channel    15.120
set macro_halo      1.080

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------
set tap_distance    25
set rail_width      0.018
set rail_pitch      0.540
set m5_width        0.120
set m5_pitch        5.400
set m6_width        0.288
set m6_pitch        5.400
set m7_width        0.544
set m7_pitch        10.800
set mesh_width      1.600
set mesh_pitch      12.500

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_signal      M2
set max_signal      M7
set power_layers    {M8 M9}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains per phase group, and the clock select that marks each group. The
# AHB domain shifts on test_clk0, so it joins group 0, but its flops never
# move to a core group.
set scan_chains_per_group 4
set scan_group_selects {u_clk_sel0 0 u_clk_sel1 1 u_clk_sel2 2 u_clk_sel3 3 u_clk_sel_ahb 0}
set scan_movable_selects {u_clk_sel0 u_clk_sel1 u_clk_sel2 u_clk_sel3}
set scan_swap        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Flops that stay in their phase group: lane decoder, splicer merge and
# delay-buffer arbiter, whose paths must keep one clock tree
set scan_fixed_group {*u_decoder* *u_merge* *u_arbiter*}
# Synchronizer stages, on which no chain may end
set scan_not_last    {*sync*}
set scan_balance_pct 1.0
set scan_enable_cell BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.62
