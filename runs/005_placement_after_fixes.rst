========================================
Run 005: both levels placed after fixes
========================================

Both levels were placed again with ``make place`` after the RTL changes of
run 004, with scan chains stitched by location after global placement and
the flow's global placement split into its own stage (3_1_gplace), which
strips the synthesis buffers before the placer's timing passes. The top took
13 minutes on 4 threads, against 34 in run 004, and the lane 5.

The floorplan and scan targets, from ``make check-floorplan``, are given
below.

================== ======================================= ==========================================
Check              mrx_lane                                mrx_top
================== ======================================= ==========================================
utilization        56.6% (target 58% +- 2)                 51.8% (target 52% +- 2)
channels           --                                      lanes 2.16 um apart (at most 12)
pin sides          348 pins                                527 pins
scan chains        clk_core 431, 432, 432; clk_lane 833    clk_fab 331; clk_core 15 of 780 or 781;
                                                           16 lane chains passed through
routing layers     M1 to M5, supply M5                     M1 to M7, supply to M9
================== ======================================= ==========================================

Timing at SS, from ``build/<level>/reports/3_place.summary.rpt``:

========= ========= ========== ========== ======================================================
Level     WNS (ps)  TNS (ps)   Hold (ps)  Worst path
========= ========= ========== ========== ======================================================
mrx_lane  -17.4     -54.7      +20.3      u_phase_loop.freq_step -> u_nco.advance_step (24-bit add)
mrx_top   -44.1     -554.3     +30.1      engine datapath operand_two -> product_imag (Booth rows)
========= ========= ========== ========== ======================================================

Both levels are within 47 ps (5% of the 941 ps period), which placement must
reach. At the top the misses left are the engine's product stage (40
endpoints to -44.1 ps), the debug read of the coefficient store into the
configuration transfer (6 endpoints to -25.7 ps) and two single endpoints
under -7 ps. Placement ran with ideal clocks and estimated wires and
without timing repair; the clock-tree and routing stages come next.

The placement pictures are ``doc/images/mrx_lane_placed.png`` and
``doc/images/mrx_top_placed.png``. The engine fills the central region and
wraps round the channel store columns, the demapper lies along the north and
east edges beside the LLR ports, and the pilot stages and the combiner sit
in the lane channel.
