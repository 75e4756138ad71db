# ----------------------------------------------------------------------------
# setup.tcl : lane partition settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints
# ============================================================================

set sdc_files {constraints/mrx_lane.func.sdc}

# ============================================================================
# Floorplan
# ============================================================================

# Utilization is standard cells without taps over the core, at placement.
# Repair and buffering at placement grow the scan netlist by about the factor
# below, so the outline is sized from the netlist with that growth included.
set utilization      0.58
set placement_growth 1.01
set aspect_ratio     [expr {53.0 / 78.0}]

# Core width steps by 0.432 um (sites, M1 and M5 tracks) and height by two
# rows. The east margin is 24 nm wider than the west, which puts the die's
# east edge on the M5 track grid.
set width_step       0.432
set height_step      0.54
set margin_west      0.864
set margin_east      0.888
set margin_south     1.08
set margin_north     1.08

set signal_layers    M2-M5
set clock_layers     M4-M5

# Each edge lists its ports from south to north. The clock pin goes to the
# middle of its edge, and every port not named on the west edge goes east.
# Pins are on M4, along the tracks that leave the edge. An M5 pin on the
# west edge had no access, since a via there reaches outside the die.
set pin_layer        M4
set pin_size         {0.096 0.024}
set west_clock       clk_lane
set west_ports       {lane_data* lane_valid rst_lane_n}
set east_clock       clk_core
set east_ports       {psum_valid psum_data* derot_valid derot_data* coef_data*
                      perr_valid perr_data* fifo_* core_rst_n cfg_* sts_*
                      test_mode scan_en scan_in* scan_out*}

set tap_distance     25

# Rails on M1 and M2 follow the rows. Straps run east-west on M4 and
# north-south on M5, and the M5 straps are the supply pins. The M4 straps are
# minimum width and sit midway between rails, because a wider strap leaves no
# room for the M4 landing of the rail vias beside it.
set rail_width       0.018
set rail_pitch       0.54
set m4_strap_width   0.024
set m4_strap_spacing 0.246
set m4_strap_pitch   2.7
set m4_strap_offset  3.105
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   2.976
set m5_strap_offset  1.5
set supply_pin_layer M5

# The lane holds no macros, so no orientation is legal.
set macro_orients    {}

# ============================================================================
# Placement
# ============================================================================

set place_density    0.64
set place_arguments  {}

# Chains by clock as scan port bits. A chain sweeps its strip in bands of the
# depth below.
set scan_chains      {clk_core {0 1 2} clk_lane {3}}
set scan_band        2.16

# ============================================================================
# Clocks
# ============================================================================

set clock_root_buffer BUFx12f_ASAP7_75t_$vt_primary
set clock_buffers     [list BUFx4_ASAP7_75t_$vt_primary BUFx8_ASAP7_75t_$vt_primary \
                            BUFx12f_ASAP7_75t_$vt_primary]

# Flat timing across the levels reads hold inside a lane a few picoseconds
# worse than the lane alone, so hold is repaired with 10 ps to spare.
set hold_margin       10

# ============================================================================
# Routing
# ============================================================================

# Every layer gives up a quarter of its tracks to the global router, as in
# the kit's own flow, and diodes go in with 20% of margin on the ratio.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set antenna_margin    20

# Fill and decap, widest first, in every flavour: a filler must carry the
# implant of the cells beside it.
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
