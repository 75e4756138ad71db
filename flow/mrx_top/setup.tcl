# ----------------------------------------------------------------------------
# setup.tcl : top level settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints
# ============================================================================

set sdc_files {constraints/mrx_top.func.sdc}

# The lanes enter as the abstract and timing views of the hardened lane.
set block_lefs            {build/mrx_lane/views/mrx_lane.lef}
set block_liberty(ss)     build/mrx_lane/views/mrx_lane_slow.lib
set block_liberty(tt)     build/mrx_lane/views/mrx_lane_typical.lib
set block_liberty(ff)     build/mrx_lane/views/mrx_lane_fast.lib

# ============================================================================
# Floorplan
# ============================================================================

# Utilization counts standard cells and SRAMs over the core less the lane
# column, at placement. The core height is set by the lane column.
set utilization           0.52
set placement_growth      1.02
set core_margin           2.16
set width_step            0.432
set height_step           0.54

# Lanes stack on the west edge from south to north. Each channel between
# lanes is at most 12 um by the specification.
set lane_gap              2.16
set lane_orient           R0

# Columns from west to east: the lane channel with the lane gates, pilot
# stages and boundary registers, coefficient bank 0 mirrored with its pins
# east, the shared read channel, bank 1 with its pins west, the central
# region, the three channel store columns with their pins west, and the LLR
# output registers on the east edge. The trunk channel runs under the SRAMs.
set lane_channel_width    20.0
set coef_channel_width    20.0
set chan_channel_width    8.0
set east_strip_width      12.0
set trunk_channel_height  20.0
set macro_gap             1.08
set macro_halo            2.0
set coef_bank_orients     {MY R0}
set chan_orient           R0

set signal_layers         M2-M7
set clock_layers          M6-M7
set pin_layer_horizontal  M4
set pin_layer_vertical    M5

set tap_distance          25

set macro_orients         {R0 MX MY}

# ============================================================================
# Placement
# ============================================================================

set place_density         0.60
set place_arguments       {}

# The top's own chains take scan bits 16 and up, the fabric flops alone on
# bit 16. Lane j's chains pass through on bits 4j to 4j+3.
set scan_chains           {clk_fab {16} clk_core {17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}}
set scan_band             2.16

# ============================================================================
# Clocks
# ============================================================================

# Trunk: a root, two riser buffers and four leaves, each leaf feeding two
# gate sites. The trunk, gate and driver cells are LVT, since three RVT
# buffers and a gate take about 220 ps at SS over these distances. The trunk
# nets take the top two clock layers at twice the spacing, and the trees'
# inner nets the same layers. The kit allows no double width on M6 and M7.
set trunk_vt           L
set trunk_root_buffer  BUFx16f_ASAP7_75t_$trunk_vt
set trunk_buffer       BUFx16f_ASAP7_75t_$trunk_vt
set trunk_leaf_buffer  BUFx12f_ASAP7_75t_$trunk_vt
set trunk_ndr_spacing  {M6:M7 *2}
set clock_rc_layer     M7

# Gates other than the lanes' and their enable flops
set region_gates {
  u_gate_pilot.u_icg  gate_enable_pilot_reg
  u_gate_comb.u_icg   gate_enable_comb_reg
  u_gate_coef.u_icg   gate_enable_coef_reg
  u_gate_chan.u_icg   gate_enable_chan_reg
  u_gate_engine.u_icg gate_enable_engine_reg
  u_gate_seq.u_icg    gate_enable_seq_reg
}
set gate_cell          ICGx2_ASAP7_75t_$trunk_vt
set gate_driver        BUFx4_ASAP7_75t_$trunk_vt
set gate_offset        3.0
set site_slot_width    3.0
set row_height         0.54

# Enable flops are brought up to the region trees' mean through chains of
# the trees' own flavour, so that they track the trees over corners.
set enable_delay_cell  BUFx2_ASAP7_75t_$trunk_vt
set enable_delay_guess 35.0
set enable_delay_passes 3

# Region trees, LVT as the trunk, so that the deepest tree stays well inside
# the insertion limit
set clock_root_buffer  BUFx12f_ASAP7_75t_$trunk_vt
set clock_buffers      [list BUFx4_ASAP7_75t_$trunk_vt BUFx8_ASAP7_75t_$trunk_vt \
                             BUFx12f_ASAP7_75t_$trunk_vt]

# Regions that arrive early get delay buffers, a few rounds at the delay
# that each region's buffers measured. The first guess errs long, so that
# the first round falls short of the target rather than past it.
set balance_buffer      BUFx2_ASAP7_75t_$trunk_vt
set balance_delay_guess 30.0
set balance_rounds      3

# The region trees cluster up to 16 registers within 30 um on a leaf.
# Against the builder's own clustering this took the leaves of run 013's
# placement from 414.7 to 511.0 ps to 410.9 to 492.2 ps, and a third fewer
# leaf buffers.
set sink_cluster_diameter 30
set sink_cluster_size     16

# Leaves are brought within the window below the latest leaf, nearest its
# middle, by delay buffers. One BUFx2 ahead of a leaf buffer measured 24.6
# to 25.0 ps at SS (run 013), and up to about 40 ps ahead of a large leaf,
# so the first round's step errs long at 40 ps. A net that drives
# registers and further buffers gives its registers a leaf buffer of their
# own first.
set leaf_buffer         BUFx2_ASAP7_75t_$trunk_vt
set leaf_split_buffer   BUFx8_ASAP7_75t_$trunk_vt
set leaf_window         30.0
set leaf_delay_guess    40.0
set leaf_rounds         4

# After global routing the leaves are brought within the window again on
# the routed wires' parasitics, before any repair there.
set route_leaf_window   30.0
set route_leaf_rounds   4

set hold_margin        10

# ============================================================================
# Routing
# ============================================================================

set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set antenna_margin    20

# Fill and decap, widest first, in every flavour: a filler must carry the
# implant of the cells beside it.
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
