======================================================
Run 011: the top's second ECO round, and a clean build
======================================================

The new stage ``5_4_patch`` (``flow/mrx_top/eco_patch.tcl``) mends the
misses that run 010 left on the ECO stage's database. It reads
``5_3_eco.odb``, extracts the routed wires and starts from the same slack
as sign-off: setup -5.9 ps (TNS -12.3 ps), hold -13.3 ps. The two ECO
stages now share their procedures in ``flow/lib/eco_procs.tcl``; the first
stage's steps are unchanged.

Two tries failed before the stage ran through, and each changed it:

- The first counted the lanes among the port registers, since a lane's
  timing view has a clock pin with setup checks. It put a buffer on each
  lane's clock pin, 20 ps into the lanes' trees, and hold fell to -41.7 ps.
  Only flops count now, as in sign-off's mean.
- The second routed only the 167 changed nets, keeping every other wire.
  The detailed router again reached over a million markers (1,250,334) 30%
  into its first pass, as in run 010 with a change about 18 times the size. Both
  stages now destroy every signal wire and route every net again from its
  guides, which are unchanged for every net that no edit touched.

The stage made these changes, in this order:

===================================================== ==========================
Step                                                  Cells
===================================================== ==========================
LVT swaps on paths short of 12 ps of setup margin     394
LVT twins for the drivers of nets over 300 ps         29
slew repair with scan_en and test_mode free           5 nets, no cell added
leaf buffers for port registers 35 ps or more early   8 (12 registers)
hold repair with a 6 ps margin                        76 buffers
LVT swaps after the new buffers                       9
===================================================== ==========================

The resizer's own message counts 15 hold buffers; the final netlist holds
76 new ones that carry its names. Its own timing before
routing was setup 0.0 ps and hold +6.1 ps; 84 cells were new or moved, on
167 nets. The detailed route of every net from its guides ended with no
violation after its fifth pass, in 78 minutes on 8 threads, and no net
broke an antenna rule.

Result
======

``signoff run signoff/mrx_top.toml -j 8 --record`` ran on the final
database of this stage (commit 346e667). The checks that changed:

============ ============================================ ============================================
Check        Run 010                                      Run 011
============ ============================================ ============================================
slack        setup -5.9 ps (3 endpoints), hold -13.3 ps   setup +8.2 ps at SS; hold -13.3 ps at FF
             at FF (31 endpoints)                         (5 endpoints), -7.4 ps at SS (2)
electrical   44 pins over 320 ps, worst 342 ps            23 pins over 320 ps, worst 332 ps
clocks       port skew 50.2 ps (9 of 194 registers)       passes
============ ============================================ ============================================

Its verdict was SIGNOFF FAIL on the clocks check alone, whose pending row
had nothing left under it and is now removed; every other miss is open in
signoff/pending. Worst setup is +8.2 ps at SS. DRC found no marker beyond
the kit's stock rules, the router's checker none, and LVS, equivalence,
gate-level simulation and mutants pass as before. Power on the workload was
181.4 mW at TT; the SRAM figures rest on their typical-only views and are
estimates. The run took 4,697 s on 8 threads beside the clean build below.

The worst hold path is the one of run 010, lane1_data[1] into u_lane1, with
the same cells and the same wire. The round's hold repair reported every
endpoint at +6.1 ps or better, yet left that input untouched. The resizer
appears to time its hold repair with placement estimates in place of the
extracted parasitics that the stage reads: the setup swaps before it found
48 endpoints within their margin, the swaps after it one. The next round
reads the extracted parasitics again after the hold repair and gives each
endpoint still short a delay buffer of its own.

Of the 20 worst slew pins of run 010, only _114685_/A1 is still over the
limit (329.5 ps then, 327.8 ps now); the other 22 pins over it now were not
among them. The stage's own timing read 272.7 ps at _114685_/A1, with no
slew at all at its driver's output (place12182, a BUFx6f on a 126 um net),
so the slew step did not see it. Why the flow's session does not time that
driver is not found yet, and what raised the other pins over the limit was
not traced.

An incremental global route with no edit, on this stage's input database,
left all 91,372 guides as they were (13 s). The million markers of the
incremental detailed route therefore do not come from new guides for
untouched nets; their cause is still not found.

The project's own checks on the same databases:

========================= ===================================================================
Check                     Run 011
========================= ===================================================================
scan shift                every chain of the top's final database, pattern in and out
four-state reset          86 of 86 control outputs known on both final netlists
utilization, channels     top 53.6%; lanes 2.17 um apart
SLVT share                0% (LVT 2.9%, 2,632 of 90,396 cells)
idle power                3.56% of the workload's standard-cell power, both SPEF files in
clock report              trunk 293.9 ps, spread 56.4 ps, insertion 712.4 ps, top skew
                          198.0 ps, across levels 138.5 ps
flat timing, func SS      setup -146.1 ps lane1_valid into u_lane1, +8.2 ps inside the top
flat timing, func FF      hold -3.7 ps lane to top, -8.7 ps inside the top (scan_in[23])
flat timing, shift FF     hold +7.7 ps inside the top
========================= ===================================================================

Clean checkout
==============

``make signoff`` on the clean checkout of run 010, brought to commit
1839c91 in the same build folder, ran with 7 threads from 23:30 to 04:23.
It redid the lane's fill (a shared flow file had changed) and the top from
the ECO stage on. The top's ECO database and final netlist were byte for
byte those of the working build, and the top's sign-off run gave SIGNOFF
OPEN with the figures of run 010 (setup -5.9 ps, hold -13.3 ps, IR 3.99%,
181.4 mW). With the build of run 010 from an empty folder, every stage of
``make signoff`` has now run from a clean checkout. Its own checks then ran
there too: 11 steps passed, and the 5 that failed are misses listed in
signoff/pending, with the figures of run 010 (flat timing -146.3 ps setup
and -8.2 ps hold in its four sessions, the clock report's trunk 294.6 ps
and skew 189.9 ps; idle power 3.55%).

Trial for the next pass
=======================

The flat timing miss on lane_valid has two causes, and a trial outside the
repository answered both:

- The top's constraints count the lanes' input budget (850 ps) from each
  lane's clock pin, the only register of clk_lane that the top sees in the
  lanes' timing views. The budget counts from the registers inside the lane,
  whose mean clock arrival is 230.8 ps later at SS (run 007). Flat timing
  sees those registers, so it starts the same inputs 231 ps later. With the
  lanes' mean arrival added to the top's input delays (the SS figure to the
  latest arrival and the FF one to the earliest), OpenSTA on the top's final
  database of run 010 with the lanes' views gives lane1_valid -50.1 ps,
  where the present constraints give +199.3 ps. The rest of the gap to flat
  timing is the slow slew at the lane pin.
- In the lane, lane_valid reaches each FIFO word's enable through eight
  levels of decode. With each slot's enable formed from registers alone and
  kept as a wire, lane_valid meets it in one gate. The bench passed all 8
  runs, the lane was rebuilt to GDS in its own build folder (17,525 cells
  against 17,995), and flat timing on that lane with the top of run 010 gave
  top_to_lane setup +25.7 ps at SS, against -146.3 ps.

Both change the lane's RTL after the freeze, for the reason of this flat
timing report, and the top's constraints, so the top is built again from
its placement. They are not in the repository yet.
