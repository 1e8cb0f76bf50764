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
# Core for 52% utilization of placed cells and macros, derived in
# runs/floorplan.rst. The die is exactly 3:2. The margin and the core height
# are multiples of 2.16 um, so that rows (0.27 um) and the SRAM pins on the
# M4 tracks (0.048 um) line up with the core edges. Until the outline is
# frozen, the floorplan sizes the core from the netlist, with the growth of
# cell area from synthesis to placement (scan flops, taps, scan-enable tree
# and repair) measured on the first placed full netlist. The outline is
# frozen from the three-lane RTL of commit b999faf (doc/plan.rst section 4):
# the core below is the one that the floorplan sized from that netlist
# (die 265.68 x 177.12 um).
set outline_frozen  1
set core_width      261.360
set core_height     172.800
set core_margin     2.160
set target_util     52.0
set placed_growth   1.164
set site_name       asap7sc7p5t

# Monitor keep-out, centred at one third of the die width and half its height
set keepout_size        25.0
set keepout_layers      {M1 M2 M3 M4 M5}
set keepout_open_layers {M6 M7}
set keepout_halo        2.160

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
set bank_channel    20.520
set bank_mouth      10.800
set macro_halo      1.080
# Rows end one row farther from a macro than its grid's halo to the north
# and south, because the core's M5 straps end at the halo and must still
# cross the last rail
set macro_row_cut_y 1.350
set store_gap       2.160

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
set mesh_width      1.800
set mesh_pitch      6.000
set sram_m5_width   0.120
set sram_m5_pitch   2.160
set sram_m5_clear   1.080

# Bumps of both rails in one array, no two closer than the package pitch
set bump_pitch        50.0
set bump_landing      14.0
set bump_layer        M9
set supply_volts      0.63
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3
# Vectorless activity of the inputs for the flow's own drop estimate
set ir_input_activity 0.2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The router draws no metal on M1, and its vias onto the cells' M1 pins stay
# inside the pins. M1 that it drew beside a pin widened the M1 over the
# cell's own V0, against rule V0.M1.AUX.3 (runs/drc_v0.rst).
set min_signal        M2
set max_signal        M7
set pin_via_layer     M1
set power_layers      {M8 M9}
set min_clock_layer   M4
# Global-route capacity kept back for the detailed router, by layer
set route_adjustments {M2 0.25 M3 0.15 M4-M7 0.1}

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
# No chain ends on a synchronizer stage, nor on an AHB register, whose data
# would then reach test_scan_out in the functional mode with no qualifier
set scan_not_last    {*sync* u_ahb_slave/* u_ahb_reset/*}
set scan_balance_pct 1.0
set scan_enable_cell BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# ----------------------------------------------------------------------------
# Cells for the layout
# ----------------------------------------------------------------------------
# As in synthesis, except the hold delay cells, which hold repair may use
set layout_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
set hold_cells      {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.62

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_layer         M5
set clock_root_cell     BUFx16f_ASAP7_75t_L
set clock_cells         {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew      30
set clock_ndr           root_only
# Clock-pin slew limit in ps, which holds at TT (doc/plan.rst section 2).
# A mode has one limit for all its scenes, so SS is held to it too.
set clock_slew_limit    60
set clock_max_fanout    40
# Longest wire in um from the tree to an SRAM leaf or between the buffers of
# its chain, about the span of the tree's own upper nets
set sram_leaf_reach     50
# Clock arrival in ps at SS from an SRAM gate's clock pin to the macro pin
# (ICGx1 and the leaf buffer), and of one chain buffer, as the clock-tree
# stage of run 25 measured them
set sram_gate_lead      75
set sram_chain_stage    35
set setup_margin        10
set hold_margin         10
set eco_rounds          3
# Hold slack in ps that the ECO repairs to in every scene: 5 ps kept at
# sign-off, plus the 7.3 ps by which the flow read hold more optimistically
# than the sign-off at worst, over both modes at FF (runs/hold_spread.rst),
# rounded up
set eco_hold_margin     13
# Share of the slew and capacitance limits kept in hand by design-rule
# repair, in percent. The sign-off extraction of run 15 read slews up to
# 0.398 ns on nets that the flow's extraction had under the 0.32 ns limit
# (runs/run15.rst section 5).
set design_slew_margin  20
set design_cap_margin   10
set eco_reach           50
# Cells within this distance (um) of a router violation, on its nets, are
# moved with this padding (sites) and routed again
set eco_drc_reach       2.0
set eco_drc_padding     2

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Filler cells alone, since decap cells put in after routing can break the
# spacing to wires
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
