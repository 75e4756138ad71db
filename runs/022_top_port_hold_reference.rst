=====================================================================
Run 022: from an empty build folder, flat hold at FF on two scan inputs
=====================================================================

One ``make signoff`` in a fresh clone with an empty build folder and
``THREADS=8``, at commit 24954b6 (lane inputs that take delay buffers keep
125 ps of setup). It started at 03:23 UTC and was stopped at 05:02 in the
top's detailed route, when its session ended; ``make signoff`` then ran
again in the same clone and build folder from 05:15 to 08:25. The content
stamps kept every stage up to the top's ``5_1_grt.odb``; the detailed
route started again from it, and every check ran again. The run is a
record of progress, not a release run: the top's committed views are run
016's, so its sign-off run could not pass the rebuilt-view check.

Stages
======

============================= ============ ===================================
Step                          Ended (UTC)  Result
============================= ============ ===================================
lane flow, views, hand-off    03:39        every lane database byte for byte
                                           run 021's
top floorplan, placement      03:52        ``3_place.odb`` byte for byte
                                           run 021's
top tree and clock repair     04:04        byte for byte the 3-thread probes'
top global route              04:45        DEF and route guides equal the
                                           probes'
top detailed route            05:49        0 markers (second start)
first ECO stage               06:27        257 new, resized or moved cells,
                                           506 nets; full reroute, 0 markers
second ECO stage              07:08        330 cells, 421 nets; full
                                           reroute, 0 markers
trim stage                    07:32        12 cells, 16 nets; incremental
                                           route passed on its first try
final, GDS                    07:39
checks, signoff_top           08:25        below
============================= ============ ===================================

Each ECO stage read, on its own extraction of the stage before:

============================ ========== ========== =========================
Stage, before its changes    WNS (SS)   TNS (SS)   worst hold
============================ ========== ========== =========================
first ECO stage              -26.9 ps   --         -25.7 ps
second ECO stage             -4.5 ps    -6.6 ps    -12.9 ps
trim stage                   -9.7 ps    -12.0 ps   +2.9 ps
============================ ========== ========== =========================

The second stage gave lane_valid 4, 3 and 4 delay buffers in lanes 0, 1
and 3 (setup 228.3, 223.6 and 225.5 ps before them, 25 ps counted a
buffer over the 125 ps margin). The trim stage brought each lane's
clk_core entry up with 3 BUFx2 (lane registers at 494.9 to 498.8 ps
against the top's 485.7 ps at SS after them), swapped cells for setup, and
added no hold buffer and no lane-input buffer.

Sign-off and own checks
=======================

Lane: ``signoff run signoff/mrx_lane.toml --release`` gave SIGNOFF PASS,
28 checks (1,217 s in the first start, 857 s in the second).

Top: ``signoff run signoff/mrx_top.toml --release`` gave SIGNOFF FAIL, 29
checks passed and one failed, ``rebuilt`` (1 of 4 items: the LEF is equal,
the three Liberty views differ from run 016's). Setup +13.3 ps at SS, hold
+2.1 ps at FF (scan_in[22] into u_pilot_det0.digit_two[1]_reg/SI, the same
in func and shift), 178.9 mW, IR 1.41%, clock slew 52.2 ps at TT, 0 DRC
and router markers, the record check within 2% of ``runs/signoff.csv`` on
all 17 figures.

========================= ===================================================================
Own check                 Result
========================= ===================================================================
bench, loop latency,      pass (24 cycles); four-state reset 86 of 86 on the RTL and on
reset, scan, final        both final netlists; utilization 53.0%, channels 2.14 to 2.18 um,
                          SLVT 0 of 88,462 cells
clock report              pass: trunk 187.1 ps, gate spread 5.7 ps, clk_core insertion
                          512.7 ps, top skew 52.3 ps, across levels 43.1 ps, clk_fab
                          135.6 / 15.7 ps, clk_lane 266.6 to 267.3 / 17.7 ps
idle power                pass, 4.28% (2.650 against 61.872 mW)
flat timing, func SS      pass, setup +13.3 ps; top_to_lane +15.4 ps (lane0_valid into
                          u_lane0/u_fifo.memory[7][35]_reg/D, through its 4 buffers)
flat timing, shift SS     pass
flat timing, func FF      FAIL: hold -2.1 ps, scan_in[22] to u_pilot_det0.digit_two[1]_reg/SI
flat timing, shift FF     FAIL: the same path, -2.1 ps
========================= ===================================================================

The flat hold miss
==================

The path is an input port into a scan register of the top, which is timed
from the input delay's reference register: the register nearest the mean
arrival of clk_core, which the SDC picks (``at_mean_arrival``) when it is
read. Four sessions read the same path on this run's final database at FF:

=============================== ====================================== ===========
Session                         Reference register                     Hold at FF
=============================== ====================================== ===========
SDC read before the parasitics  u_chan_store.estimate[16]_reg          +8.1 ps
(as the ECO stages read it)
SDC read on the extracted wires u_inv_engine.channel[352]_reg          +1.4 ps
sign-off                        train_input[24]_reg                    +2.1 ps
flat timing                     u_combiner.g_sum[1].g_part[0].high[10] -2.1 ps
=============================== ====================================== ===========

The first two rows are one OpenROAD session on ``6_final.odb`` and
``6_final.spef`` (a probe, not committed). The ECO stages read the SDC
right after the database, with no parasitics, so their reference lay
6.7 ps from the one chosen on the extracted wires, and the trim stage,
which buffers each endpoint within 3 ps, read this path well outside its
margin. Flat timing picks its reference over the lanes' registers too,
and at FF those arrive earlier than the top's: clk_core's mean was
280.5 ps over the top's registers (sign-off's figure) and 276.5 ps over
both levels (the flat session), 4.0 ps apart; at SS the trim stage holds
them level. The next endpoints on input ports read, in flat timing at FF,
-2.1 ps (scan_in[19] into u_pilot_det0.perr_data[3]_reg/SI), +1.1 ps,
+3.1 ps and +3.8 ps.

Commit e481c56 read the SDC again on the extracted wires in the trim
stage (then the parasitics again, as a load set by an SDC is timed wrongly
until they are read), and keeps 8 ps of hold (3 ps and the 4.0 ps above,
rounded up) on endpoints whose worst hold path starts at an input port;
on this database a probe of that procedure listed the five scan inputs
above at +1.4 to +7.3 ps. In run 023 the stage then stopped on its first
hold buffer (EST-0104, inconsistent parasitics state), and again with the
SDC read only once, after the parasitics (ed35c13), and again with it read
before them and 15 ps kept on port endpoints (32c4500). The cause was
none of these: the stage had swapped cells for setup just before, and
unlike the second stage, which reads its parasitics again after its swaps,
it inserted buffers with no fresh read (in runs 021 and 022 it had either
swapped nothing or buffered nothing). Commit d9921c2 reads the parasitics
again after the swaps, reads the SDC once, on the extracted wires, and
keeps 8 ps on port endpoints. The first two ECO stages still read their
SDC before the parasitics, so their port timing is off by a few
picoseconds, which the trim stage now reads right.

Lane_valid
==========

Commit 2a35943 counts 30 ps of setup for each lane-input delay buffer
instead of 25 ps (run 021's 4 buffers took 119.6 ps of lane1_valid's
setup), which would give lane0_valid and lane3_valid 3 buffers here
rather than 4. The commit's reason expected about 105 ps left on those
inputs against the 108 ps that run 021's flat timing needed; on this run
flat timing read lane0_valid, with 4 buffers, at +15.4 ps, so that
expectation was not borne out here, and the change keeps more setup than
this run needed.

Repeatability
=============

The detailed route, started again from this run's ``5_1_grt.odb``, gave
a DEF equal to that of the detailed route of a 3-thread probe's
``5_1_grt.odb`` at 8 threads (run 021's record): the detailed route
repeats. The two ``5_2_droute.odb`` differ in their bytes only where the
pin access pattern indices differ. Run 023 (from an empty build folder,
8 threads) gave lane databases, ``3_place.odb``, ``4_1_tree.odb`` and
``4_clock.odb`` byte for byte equal to this run's, and a ``5_3_eco.odb``
whose DEF equals this run's.

Not done: the top's views and ``runs/signoff.csv`` stay run 016's, since
this run's flat hold at FF failed and the flow changed after it.
