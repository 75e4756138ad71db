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
(TNS -7.6 ps) and hold -7.7 ps on its own extraction. 185 threshold swaps
for setup, 20 driver swaps and 9 buffers for slew (one from repair_design,
8 halfway along nets still over 300 ps with scan_en and test_mode free) and
5 hold buffers (38 endpoints) took them to 0.0 ps and +6.0 ps before
routing, with 44 cells and 88 nets changed. Its incremental route met 2,500
markers after its first pass and stopped 25 minutes in with DRT-1231
again, on u_chan_store.pilot_partial[116]_reg/SI, another scan flop the
stage did not touch. The fallback full route was still running when that
session ended, and no database came of it.

In the next session the stage was run again from the same database with
the full route at once (commit 3ef9397): the same edits, then every signal
wire routed again from its guides in 39 minutes (29,418 markers after the
first pass, 5,653, 4,942, 285, 16, 0), no antenna violation, 51 minutes
for the stage.

Incremental routing probes
==========================

Three probes on the same databases, at 4 threads, looked for the cause:

=================================================== ==========================================
Probe                                               Result
=================================================== ==========================================
First stage's routed database, no change, one pass  0 markers over the whole die (14 minutes)
The 205 swaps of the second stage alone             0 markers after the first pass
The second stage's edits, routed incrementally      2,500 markers, then 160, then DRT-1231 on
                                                    pilot_partial[116]_reg/SI, as in the stage
The same after pin access on every pin              the same markers and the same DRT-1231
=================================================== ==========================================

The kept wires are therefore read clean, and threshold swaps, which keep
each cell's pins, disturb nothing. The markers come with the 44 new and
moved cells: after the second pass they lay beside them (median 1.6 um),
mostly between nets that no change touched. Before routing, every
standard cell pin but the 88 of the new cells had an access point stored;
pin access filled those 88 and changed nothing else. The flop whose SI pin
stopped the router lies 5.4 um from the nearest changed cell. A fallback
that freed every net with a pin within 10 um of a cell on a changed net
would have freed 19,108 nets (the changed nets reach across the die) and
still not that flop's, so it was not run.

Top: trim stage and sign-off
============================

Sign-off groups on the second stage's final database (``signoff run
--only`` in four parts, each with its own output folder) passed every
check but one: hold -0.7 ps at FF on u_lane3/derot_data[23] into
u_pilot_det3.positive[9]_reg, in both modes, with the next endpoints at
+1.0 and +4.2 ps. IR drop was 1.44% on VDD and 1.13% on VSS against 2.0%
(560 source points a rail), no pin was over the slew limit (worst 299.4 ps
at SS), clock skew 56.6 ps, clock slew 51.9 ps at TT, DRC and LVS clean
(DRC 81 minutes). The pending rows for IR and slew were removed.

A third ECO stage (``flow/mrx_top/eco_trim.tcl``, ``5_5_trim.odb``)
mends such misses and routes only what it changes. Its first try used
repair_timing -hold with a 3 ps margin: the repair found the endpoint at
-0.704 ps, then read +3.5 ps without changing anything and added nothing,
since it estimates every net from placement once it has begun, which
drops the extracted parasitics. The patch stage's own hold repair was
judged on those estimates too, which is why its +6.0 ps before routing
became -0.7 ps after it. The stage now puts one delay buffer ahead of
each endpoint within the margin on the extracted wires. On this database
that was two BUFx2 (u_pilot_det3.positive[9]_reg/D at -0.7 ps and
u_pilot_det2.clear_in_reg/SI at +1.0 ps), 4 nets. After pin access (4
pins of the new cells had none) the incremental route of those 4 nets
passed: 1 marker after the first pass and 0 after the second, 14 minutes
of routing, every other wire kept.

On the trimmed final database (commit 016cbfb):

- the final stage read setup 0.0 ps and hold +3.5 ps on its own extraction;
- flat timing passed in all four sessions: func SS setup +4.9 ps (inside
  the top), func and shift FF hold +1.3 ps (lane 2 into the top), lane to
  top setup +181.6 ps, top to lane hold +61.9 ps, 0 unconstrained endpoints;
- scan shift passed on every chain (16 lane chains, 16 top chains of up to
  782 flops), utilization 53.0%, lane channels 2.14 to 2.18 um, SLVT 0%,
  and the four-state reset check 86 of 86 on both final netlists;
- the routed, extracted clock report passed every item but one: trunk
  186.4 ps, gate spread 6.8 ps, clk_core insertion 523.7 ps, skew 58.8 ps
  at the top and 19.8 ps in each lane, clk_fab 135.5 ps and 16.7 ps,
  clk_lane 266.6 to 267.3 ps and 17.7 ps, clock slew 57.0 ps at SS; skew
  across levels 110.6 ps against 100 (run 011: 138.5 ps). The lanes'
  registers averaged 422.7 to 426.8 ps and the top's regions 483.7 to
  503.2 ps;
- the whole sign-off run ``signoff run signoff/mrx_top.toml --record -j 8``
  (45 minutes, DRC 28 of them) gave SIGNOFF FAIL with 29 checks passed and
  one failed: slack, whose every timing item passed and whose pending row
  still stood, which the check fails as stale. Its figures went to
  ``runs/signoff.csv``: setup +4.9 ps at SS, hold +3.5 ps (the worst at
  any corner), power 179.1 mW at TT on the workload, wire length 778,136
  um, cell area 12,438.7 um2. The slack row is removed; the rebuilt
  abstracts (``rebuilt``), DRC, LVS, IR, electrical, clocks, mutants and
  gate simulation passed in this run.

The lanes' registers are early because the leaf balance at global route
moved the top's leaves about 50 ps later (run 015's global route section)
and left the lanes' clock entries where the clock stage had balanced them.
Run 016 adds the lanes' entries to the trim stage.
