=================================
Run 002: lane partition placement
=================================

``make place BLOCK=mrx_lane`` took the synthesized lane through scan flop
substitution, the floorplan, the power grid and timing-driven placement with
repair, on 4 threads in about 3 minutes.

The floorplan gives a die of 83.400 x 57.780 um (core 81.648 x 55.620 um) at
the plan's 78:53 shape, sized from the scan netlist for 58% utilization.
Placement reached 57.3% with 17,948 cells and 724 taps. The 51 antenna-side
pins are on the west edge and the 297 others on the east edge, all on M5.

The worst paths at SS, from ``build/mrx_lane/reports/3_place.setup.rpt``, are
given below.

=========================================== ============================== ==========
Start                                       End                            Slack (ps)
=========================================== ============================== ==========
u_phase_loop.freq_step[1]_reg               u_nco.advance_step[23]_reg     -15.7
u_phase_loop.freq_step[1]_reg               u_nco.freq[23]_reg             -7.1
=========================================== ============================== ==========

Both misses are in the NCO's 24-bit frequency add, which synthesis built as
a ripple carry close to its delay target. WNS is -15.7 ps and TNS -36.7 ps,
within the 47 ps (5% of the period) that placement must reach, and clk_lane
has 203 ps of slack. The clock tree step on this database then gave -14.5 ps
with a worst hold of +10.3 ps. No change followed; the add is left for the
clock-tree and routing runs to settle.
