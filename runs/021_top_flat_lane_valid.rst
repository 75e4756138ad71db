=====================================================================
Run 021: from an empty build folder, both levels built and judged
=====================================================================

One ``make signoff`` in a fresh clone with an empty build folder and
``THREADS=8``, at commit 14c5f4b, from 23:17 to 03:22 UTC (4 h 05 min).
Commit 14c5f4b sends an ECO route that ends with markers straight to the
full reroute in a session of its own (run 020's trim stage had lost about
40 minutes on two more tries that brought the same 2 shorts back). The
run is a record of progress, not a release run: the top's committed views
are run 016's, so its sign-off run could not pass the rebuilt-view check.

Stages
======

============================= ============ ===================================
Step                          Ended (UTC)  Result
============================= ============ ===================================
lane flow, views, hand-off    23:31        lane rebuilt; every lane database
                                           byte for byte run 020's
signoff_lane (release)        about 23:45  SIGNOFF PASS, 28 checks, 744 s
bench, loop latency, reset,   before 00:12 pass (loop latency 24 cycles)
scan_lane, final_lane
top floorplan, placement      23:39        ``3_place.odb`` byte for byte
                                           run 020's
top tree and clock repair     23:46
top global route              00:13        setup WNS -2.9 ps, hold -5.1 ps
                                           (run 020's figures)
top detailed route            00:48        0 markers
first ECO stage               01:28        257 new, resized or moved cells,
                                           506 nets; full reroute, 0 markers
second ECO stage              02:08        325 lane-input delay buffers;
                                           346 cells, 450 nets; full
                                           reroute, 0 markers
trim stage                    02:33        13 cells, 18 nets; incremental
                                           route passed on its first try
final, GDS                    02:41
top checks and signoff_top    03:22        below
============================= ============ ===================================

Each ECO stage read, on its own extraction of the stage before:

============================ ========== ========== =========================
Stage, before its changes    WNS (SS)   TNS (SS)   worst hold
============================ ========== ========== =========================
first ECO stage              -26.8 ps   -386.8 ps  -25.7 ps
second ECO stage             -5.6 ps    -5.6 ps    -12.8 ps
trim stage                   0.0 ps     0.0 ps     -4.2 ps
after the trim stage         0.0 ps     0.0 ps     +2.7 ps
============================ ========== ========== =========================

The second ECO stage's worst lane input was u_lane1/lane_data[22] at
-12.8 ps. The trim stage brought each lane's clk_core entry up with
3 BUFx2 (lane registers at 411.2 to 414.6 ps against the top's 485.7 ps,
495.7 to 498.9 ps after), added one hold buffer
(u_pilot_det0.digit_two[1]_reg/SI at -4.2 ps) and no lane-input buffer.
The route of its 18 changed nets passed on the first try, with 0 markers.

Sign-off and own checks
=======================

``signoff run signoff/mrx_top.toml --release``: SIGNOFF FAIL, 29 checks
passed, one failed: ``rebuilt``, 1 of 4 items (the LEF is equal; the three
Liberty views differ from run 016's in 1,538 to 1,565 entries, as expected
for a new route). Setup +7.8 ps, hold +5.3 ps (FF,
u_lane1/lane_data[44]), 178.9 mW, cell area 12,439 um2, DRC clean on its
windows, the record check within 2% of ``runs/signoff.csv`` on all 17
figures.

========================= ===================================================================
Own check                 Result
========================= ===================================================================
scan shift, top           pass
four-state reset          pass on the final netlists
utilization, channels     pass
clock report              pass: trunk 187.1 ps, gate spread 5.8 ps, clk_core insertion
                          513.8 ps, top skew 53.7 ps, across levels 43.4 ps
idle power                pass, 4.28% of the workload (limit 15%)
flat timing, func SS      FAIL: top_to_lane setup -4.2 ps, lane1_valid to
                          u_lane1/u_fifo.memory[7][35]_reg/D
flat timing, func FF      pass, hold +5.3 ps
flat timing, shift        pass: SS setup +6,226.9 ps (scan_in[15]), FF hold +5.3 ps
========================= ===================================================================

The flat timing miss
====================

The second ECO stage listed u_lane1/lane_valid at +16.2 ps of hold (within
its 20 ps target) with 223.7 ps of setup and a driver stage of 47.9 ps,
and gave it 4 BUFx2 (``lane_hold_repair``: the setup bound allowed 8). On
the final database, the top's sign-off read that path at +104.1 ps of
setup at SS through the lane's slow view and +74.6 ps of hold at FF; flat
timing read the same path at -4.2 ps. The 108.3 ps between them:

- Launch: flat timing starts the input 850 ps after the clock of a lane
  register, u_lane1/u_fifo.memory[6][43]_reg at 256.5 ps; the top's
  constraints start it 850 ps after the lanes' mean register arrival,
  225.0 ps at SS. That is 31.5 ps.
- Capture: inside the lane the path from the pin (227 ps of slew after the
  last buffer's 21 fF wire) to the register's D pin takes 604.5 ps, and with
  23.4 ps of setup and 189.9 ps of the lane's clock to that register it
  needs 438.0 ps, where the view's setup arc at the pin gives 361.7 ps.
  That is 76.3 ps.

Commit 24954b6 gives lane inputs that take delay buffers a setup margin of
125 ps (``lane_setup_margin``), which covers that gap and the stage's
12 ps: lane_valid would take 3 buffers and the data inputs, with 600 ps
and more of setup, are not cut. It has not been run to the end yet.

Repeatability
=============

The lane's databases, from synthesis to ``6_final.odb``, and its views are
byte for byte those of run 020, and so is the top's ``3_place.odb``. The
top's ``4_1_tree.odb`` was not: its DEF was equal, but 908 clock cells
were numbered in another order, and from the global route on the two runs
differed (the first ECO stage changed 257 cells here against 262). The
leaf balance sorted its nets by the text of their handles, which is an
address, so the order of the new cells varied. Commit 144879d sorts them,
and the ECO stages' changed cells, by name. Two tree stages from this
run's placed database (3 threads each, side by side) then gave byte for
byte equal ``4_1_tree.odb`` and ``4_clock.odb``; their ``5_1_grt.odb``
had equal DEF and equal route guides and differed only in the pin access
pattern index of 10 instances, whose preferred access points were equal.
The detailed router computes pin access again. Run 022 (commit 24954b6,
from an empty build folder, 8 threads, started at 03:23) then gave a
``3_place.odb`` equal to this run's and ``4_1_tree.odb`` and
``4_clock.odb`` byte for byte equal to the 3-thread probes', and a
``5_1_grt.odb`` whose DEF and route guides equal theirs. A detailed
route of one probe's ``5_1_grt.odb`` at 8 threads ended with 0 markers;
whether the detailed route repeats was not yet known when this record was
written, since run 022 had not reached that stage.

Layout: ``doc/images/mrx_top_final_021.png`` (``make picture BLOCK=mrx_top
STAGE=6_final`` on this run's final database).

Not done: the top's views and ``runs/signoff.csv`` stay run 016's, since
this run's flat timing failed and the flow changed after it.
