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
set clock_layers          M4-M7
set pin_layer_horizontal  M4
set pin_layer_vertical    M5

set tap_distance          25

# Rails on M1 and M2, straps on M5 and M6 as in the kit's own grid, M7 straps
# to reach the power-only M8 and M9 that the bumps feed. SRAM supply pins on
# M4 join the M5 straps, and the lanes' M5 supply pins join the M6 straps.
# The V6 and V8 arrays get a wider cut pitch, since pdngen's default breaks
# the deck's via spacing there.
set rail_width            0.018
set rail_pitch            0.54
set m5_strap_width        0.12
set m5_strap_spacing      0.072
set m5_strap_pitch        5.4
set m5_strap_offset       0.3
set m6_strap_width        0.288
set m6_strap_spacing      0.096
set m6_strap_pitch        5.4
set m6_strap_offset       0.513
set m7_strap_width        0.544
set m7_strap_spacing      0.544
set m7_strap_pitch        21.6
set v6_cut_pitch          0.078
set v8_cut_pitch          0.114
set m8_strap_width        1.6
set m8_strap_spacing      1.6
set m8_strap_pitch        21.6
set m9_strap_width        1.6
set m9_strap_spacing      1.6
set m9_strap_pitch        21.6
set supply_pin_layer      M9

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

# Trunk: root, two channel buffers, two riser buffers, four leaves
set trunk_root_buffer  BUFx16f_ASAP7_75t_$vt_primary
set trunk_buffer       BUFx16f_ASAP7_75t_$vt_primary
set trunk_leaf_buffer  BUFx12f_ASAP7_75t_$vt_primary

# Gates other than the lanes' and their enable flops. A region gate drives
# the root of a large tree and a lane gate the lane's pin, so both are
# sized up from the RTL's ICGx1.
set region_gates {
  u_gate_pilot.u_icg  gate_enable_pilot_reg
  u_gate_comb.u_icg   gate_enable_comb_reg
  u_gate_coef.u_icg   gate_enable_coef_reg
  u_gate_chan.u_icg   gate_enable_chan_reg
  u_gate_engine.u_icg gate_enable_engine_reg
  u_gate_seq.u_icg    gate_enable_seq_reg
}
set region_gate_cell   ICGx4_ASAP7_75t_$vt_primary
set lane_gate_cell     ICGx2_ASAP7_75t_$vt_primary
set gate_offset        3.0
set row_height         0.54

# Region trees
set clock_root_buffer  BUFx12f_ASAP7_75t_$vt_primary
set clock_buffers      [list BUFx4_ASAP7_75t_$vt_primary BUFx8_ASAP7_75t_$vt_primary \
                             BUFx12f_ASAP7_75t_$vt_primary]

# Regions that arrive early get one buffer a round until all are within the
# tolerance of the latest.
set balance_buffer     BUFx2_ASAP7_75t_$vt_primary
set balance_tolerance  10.0
set balance_limit      12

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
