=====================================================
Run 017: release 1.0, make signoff from an empty build
=====================================================

One ``make signoff`` at commit 5ac3099, the commit whose README names
release 1.0, in a fresh clone of the repository with an empty build folder
and ``THREADS=8``, from 23:59 to 04:38 UTC (4 h 39 min). It ended with 16
of 17 steps passed: the lane gave SIGNOFF PASS and every own check passed,
but the top's release run gave SIGNOFF FAIL on two checks, hold slack and
the rebuilt hand-off views. Release 1.0 is therefore not made; this record
says why.

Steps
=====

``build/signoff_checks/steps.txt`` of the run:

============================= ======== =========================================
Step                          Result   Time, figures
============================= ======== =========================================
lane flow, views, hand-off    done     23:58 to 00:12
signoff_lane (release)        pass     857 s; SIGNOFF PASS, 28 checks
bench                         pass     64 s, eight bench runs
loop_latency                  pass     24 cycles
reset_four_state (RTL)        pass     86 of 86
scan_lane, final_lane         pass     4 chains; utilization as run 015
top_flow                      pass     00:12 to about 04:08 (GDS at 03:54)
reset_four_state_netlists     pass     86 of 86 on both final netlists
scan_top                      pass     32 chains, 20,559 scan flops each on one
final_top                     pass     utilization 53.0%, channels 2.14 to
                                       2.18 um, SLVT 0 of 88,617 cells
flat_func-ss, flat_shift-ss   pass     setup +7.9 ps (func), 0 unconstrained
flat_func-ff, flat_shift-ff   pass     hold +6.0 ps, lane to top +27.7 ps, top
                                       to lane +38.8 ps
clock_report                  pass     trunk 186.4 ps, spread 6.7 ps, clk_core
                                       insertion 518.5 ps, skew 63.9 ps at the
                                       top and 48.5 ps across levels, clk_fab
                                       135.6 / 16.2 ps, clk_lane 266.6 to
                                       267.3 / 17.7 ps
idle_power                    pass     2.614 mW against 62.086 mW, 4.21%
signoff_top (release)         FAIL     1,788 s; SIGNOFF FAIL, 28 passed,
                                       failed slack and rebuilt
============================= ======== =========================================

The clone has no specification lock beside it, so the lock check was not
applicable in either sign-off run (28 checks passed where the working
checkout's release runs of run 016 passed 29 and 31).

Top sign-off
============

================================= ============================= ==========================
Figure                            Run 017 (release attempt)     Run 016 (README table)
================================= ============================= ==========================
Setup at SS, func                 +7.9 ps                       +4.9 ps
Hold at FF, worst                 -9.4 ps, lane1_data[36] into  +3.5 ps, lane2_data[15]
                                  u_lane1 (1 endpoint)          into u_lane2
Hold at TT, SS                    -1.8 ps (same endpoint),      +15.8 ps, +22.1 ps
                                  +11.1 ps
Slew                              0 pins over, worst 296.2 ps   0 over, worst 299.4 ps
Clock slew at TT                  54.8 ps                       51.9 ps
IR drop                           1.44% VDD, 1.13% VSS          1.44%, 1.13%
Power at TT, workload             179.2 mW                      179.2 mW
DRC, LVS, routing                 pass, pass, pass              pass, pass, pass
Rebuilt views                     1 of 4 (LEF equal; the three  4 of 4
                                  Liberty views differ in 622
                                  to 631 entries)
Record                            17 of 17 within 2%            --
================================= ============================= ==========================

The record check passed since a slack may move by 2% of the period (18.8
ps); the hold check itself failed. The Liberty views differ because the
top's routes differ from run 016's (below): for example lane0_valid's pin
capacitance is 19.8 fF in the views built here and 15.0 fF in the
committed ones.

Sign-off's DRC ran on 155 of the die's 775 windows and found nothing it
judges. The detailed router, however, left 847 markers in the trim stage
(below), which the deck's windows did not cover; this database is not clean.

Why the top differs from run 016
================================

The lane came out of this run byte for byte as in run 015: its synthesis
netlist, the stage databases compared (floorplan, placement, clock, global
route and final), and its final DEF,
netlist and SPEF but for their date lines. The top's synthesis netlist and
its databases up to ``3_place.odb`` were byte for byte those of run 015,
and so were the logs of its tree and clock-repair stages. Its tree database
(``4_1_tree.odb``) was not: written out as DEF, the two runs' trees have the
same cells, places and connections, and differ only in the order in which
35 nets of the tree builder (upper-level nets of the gated trees and of one
always-on branch, ``clknet_*``) list their pins.

The global router follows that order. Run from the two clock-stage
databases with the same script at 2 threads, it gave 576,509 and 576,452
pin vias, the figures that the two 8-thread runs gave; so global routing
repeats at any thread count, and the two runs part at the tree builder's
pin order. The route-stage leaf balance then added 3 buffers in its last
round where run 015 added 1, and each later stage departed a little further
(global route WNS -34.4 against -34.2 ps; first ECO stage 273 cells against
264, 34 hold buffers against 25).

A probe connected the pins of every signal net again in the order of their
names on both runs' clock-stage databases; the two global routes then gave
identical guides (576,379 pin vias each). Two tree-stage runs of one placed
database with that step in the flow, in a first form that left each list in
reverse order, gave identical DEF (the databases still
differ in bytes that DEF does not show). With the committed form, two runs
of the tree and clock-repair stages at 4 threads from this run's placed
database gave identical clock-stage DEF and logs; the routing and ECO
stages were not run on them. The step is in the flow since
commit 1b93777 (``canonical_net_order``, after the tree builder and before
each clock stage saves). It changes every route of the top, so the
committed top views and ``runs/signoff.csv`` are run 016's until a run of
that commit renews them.

The trim stage on the diverged database
=======================================

The second ECO stage routed clean (0 markers) and estimated hold at +6.3 ps.
On its extracted wires the trim stage then read -5.9 ps at
u_lane1/lane_data[36] and -5.6 ps at u_lane0/lane_data[20] at FF (run 016
read -0.7 ps at one endpoint), brought each lane's clk_core entry up by 3
BUFx2 as in run 016, and put one BUFx2 ahead of each of the two lane pins
and of u_pilot_det2.clear_in_reg/SI (+1.4 ps). After the buffers it still
read the worst hold at -7.2 ps (the changed nets estimated from
placement), found u_lane1/lane_data[36] still within its margin, and went
on, as written.

Its incremental route stopped twice with DRT-1231 on
u_inv_engine...value[5]_reg/SE, a pin on no changed net, as in the probes
of runs 015 and 016, then destroyed all 80,425 signal wires and routed them
again in the same session. That route stalled: 30,702 markers after the
first pass, 847 after the fifth, and 847 after each of the remaining 59
passes, each of which took under a second. The second ECO stage's full
reroute, which no aborted route precedes, reached 0. The stage saved its
database with the 847 markers (shorts and end-of-line spacing on M2 to M7,
spread over x = 80 to 130 um), and the final stage read hold -9.4 ps at
lane1_data[36]: 4 buffers on the path (20.4 ps in the trim buffer) against
a hold requirement of 74.2 ps in the lane's fast view at a 44.1 ps slew.
Flat timing of the same netlists with their SPEF found every lane input
hold met (top to lane +38.8 ps). This is the class of path that the README
describes: sign-off times the top's hold at the lane antenna inputs against
the lane's clock pin, with the input delay held to at most 0, about 124 ps
earlier at FF than the lane's registers, so the top needs buffers there
that flat timing does not.

Since commit be1cf09 each route stage stops when the detailed router leaves
a marker (``check_route_markers``, seen to fail on two markers, on a
missing report and on this run's trim report with 847).

Open
====

- Release 1.0: a ``make signoff`` from an empty build folder at a commit
  with the canonical pin order, whose top views and record are then
  committed, and a second from-empty run at that commit that reproduces
  them.
- The trim stage: a lane-pin hold miss that one buffer does not mend
  should stop it or take a further buffer; its last fallback (every wire
  routed again after two aborted routes in one session) stalled here.
- The hold at the lane antenna inputs as sign-off times it (above) leaves
  the top a few picoseconds of margin at FF after the trim stage; in this
  run it was short by 9.4 ps at one input.

Not run: a second from-empty run; any rerun of the trim stage on this
database.
