==============================================================
Run 015: both levels from an empty build folder, leaf balance
==============================================================

Both levels were built again from an empty build folder at 8 threads, the
lane to its whole sign-off run and the top through global route with the
new leaf balance of its clock stage (``flow/lib/leaf_balance.tcl``), then
on to detailed routing. The clock stage and global route ran from commit
aae387f; the lane's files are those of run 012.

Lane
====

``make final BLOCK=mrx_lane``, ``make views`` and ``make handoff-mrx_lane``
took 25 minutes. The netlist has 18,001 cells as in run 012, and the views
written from the new database are byte for byte those committed in
``handoff/`` (LEF and Liberty at SS, TT and FF). ``signoff run
signoff/mrx_lane.toml --record`` gave SIGNOFF PASS with 28 checks passed,
the committed abstracts' ``rebuilt`` check among them, in 15 minutes on 6
jobs. Setup is +16.2 ps at SS and hold +3.5 ps at FF, as in run 012.

Top: placement and clock stage
==============================

Floorplan and placement give run 013's setup figures, WNS -2.3 ps and TNS
-2.3 ps, on 79,871 cells and 10,174 taps. Hold reads +17.6 ps in the stage's
report, against +32.4 ps recorded for run 013; the difference was not
traced, and the clock stage repairs hold on the built trees anyway.

The region trees now cluster up to 16 registers within 30 um, and the
leaves (the clock nets that drive registers) are then balanced one by one.
A leaf net that drives registers and further buffers first gives its
registers a buffer of their own; every leaf more than half the 30 ps
window below the latest then gets one BUFx2 ahead of its driver a round,
for four rounds, with each leaf's step measured after its round.

==================================== ================= =================
Clock stage, placement estimate, SS  Before the balance After
==================================== ================= =================
Leaves (789), mean register arrival  369.5 to 462.9 ps 417.1 to 462.9 ps
Leaf nets split                      --                41
Leaf buffers                         --                1,336 (60, 730, 541, 5 a round)
Leaves still below the window        --                5, each drives buffers too
Enable flops                         --                428.3 to 446.5 ps, mark 447.9 ps
Gate outputs                         --                183.1 to 187.9 ps, spread 4.8 ps
==================================== ================= =================

The first try stopped in its second round: the leaf buffers were named like
the region balance's root buffers, and a leaf that is also a region's root
met a name already taken. The leaf cells now carry a tag of their own.

The clock stage's repair inserted 1,759 hold buffers on 1,153 endpoints
(run 013: 2,320 on 1,348) and ended with WNS 0.0 ps and hold +8.2 ps.

Top: global route
=================

On the global routes the leaves spread from 433.9 to 530.1 ps, twice their
spread on placement estimates, and about 50 ps later. The route stage
balances them again before any repair, with incremental global routes
between rounds: 491.6 to 543.4 ps after four rounds (11 nets split, 1,791
buffers), 784 of the 789 leaves between 500 and 530 ps. The three latest
leaves took a last step of 37 ps against 17 to 19 ps before, since each
incremental route moves its neighbours' wires too.

The first try stopped with EST-0104 (inconsistent parasitics state) at the
first repair after the balance. A probe on the same database reproduced
it, and the repair ran once a placement estimate had gone ahead of the
global-routing estimate, which the route stage now does.

Global routing found no overflow (M2 27.5%, M3 32.5%, M4 14.9%, M5 16.6%,
M6 17.0%, M7 3.6% of the tracks; 1 minute 32 seconds). Repair on the global
routes inserted 2,201 hold buffers on 1,229 endpoints and ended with setup
WNS -34.2 ps, TNS -601.9 ps and hold -0.1 ps. The worst setup paths are
the debug read paths from u_cfg_sync.dbg_macro into u_coef_store.dbg_rdata,
as in earlier runs; they are left to the ECO stages' threshold swaps, after
which run 011 ended at +8.2 ps.

The clock report on the global routes (``scripts/clock_report.tcl`` with
``ESTIMATE=global_routing``, SS) is an estimate:

================================ ============ ============ ============ ==========
Figure                           Run 011      Run 013      Run 015      Limit
                                 (routed)     (try 6)
================================ ============ ============ ============ ==========
Trunk, latest gate output        293.9 ps     199.5 ps     199.3 ps     220 ps
Gate spread                      56.4 ps      5.9 ps       5.6 ps       15 ps
clk_core insertion at the top    712.4 ps     557.2 ps     566.3 ps     595 ps
clk_core skew at the top         198.0 ps     126.2 ps     62.8 ps      80 ps
clk_fab insertion, skew          --           --           130.6, 12.8  595, 80 ps
Enable flops                     --           435 to 445   506.7 to     --
                                                           527.4 ps
Region means                     --           451.6 to     514.4 to     --
                                              481.3 ps     521.4 ps
Clock slew, worst clock pin, SS  --           78.1 ps      59.9 ps      60 ps (TT)
================================ ============ ============ ============ ==========

The latest register is in the inversion engine at 566.3 ps and the
earliest at 503.5 ps (the report's minimum of 384.8 ps is an SRAM clock
pin, which skew leaves out). Skew across levels needs the
lanes' registers and is read from the flat load once the top is routed.

On the 196 lane antenna ports there are 569 buffers in series at the clock
stage and 644 at global route, 196 of them port buffers (run 013: 569 and
639). The lane inputs keep their hold buffers for the reason run 013 gives.

Top: detailed route and the first ECO stage
===========================================

Detailed routing from the global routes took 37 minutes of routing (44 for the stage) on 8
threads and ended with no violation after six passes (29,399 markers after
the first, 5,438, 4,305, 262, 5, 0). On the extracted wires the first ECO
stage read setup -41.8 ps (TNS -850.0 ps) and hold -22.4 ps at its
corners. Two rounds of threshold swaps (460 and 8 cells) took setup to
0.0 ps within the stage's 3 ps margin, 21 buffers mended slew on 20 nets
with scan_en and test_mode free, and 25 hold buffers took hold to +8.0 ps
over 233 endpoints, all on the stage's own extraction before routing.

The stage changed 264 cells and 526 nets. Its incremental detailed route
stopped 40 minutes in, in the router's third pass, with DRT-1231 (no access
point for u_inv_engine.slot_g[1].u_slot.solve_pivot[22]_reg/SE, a scan
flop that the stage did not touch). A full route of the die takes about as
long, so the first stage now routes every signal wire again from its
guides (commit e7f4390), and the second stage keeps its incremental route
with a full one as the fallback on DRT-1231. The second try of the first
stage routed every wire; its passes followed those of the first detailed
route (5,787 markers after the second pass against 5,438).

Top: second ECO stage
=====================

After the first stage's full route the second stage read setup -4.3 ps
(TNS -7.6 ps) and hold -7.7 ps on its own extraction. 185 threshold swaps,
one slew buffer and 5 hold buffers (38 endpoints) took them to 0.0 ps and
+6.0 ps before routing, with 44 cells and 88 nets changed. Its incremental
route met 2,500 markers after its first pass and stopped 25 minutes in with
DRT-1231 again, on u_chan_store.pilot_partial[116]_reg/SI, another scan
flop the stage did not touch. The fallback then routed every signal wire
again in the same session, which the router accepted.

Both incremental routes of this run stopped on the access of a kept scan
flop's pin, and run 014's probe, whose 30 changed nets routed, did not meet
it. An incremental route that the router can finish on this top is not
found; the full reroute stays, as in runs 010 and 011.

Not run in this session: the end of the second stage's route, fill, the
final stage, the GDS, the top's hand-off views, its sign-off run, flat
timing and the own checks on the final databases. The top's figures in
the README stay run 011's for those.
