==========================================================
Run 016: lane clock entries in the trim stage, top signed off
==========================================================

Run 015's trimmed top passed sign-off in every check and met every own
check but one: the flat clock report read clk_core's skew across levels at
110.6 ps against 100. This run takes run 015's second ECO stage database
(``5_4_patch.odb``) through the trim stage again, now with the lanes' clock
entries (commit ce4f75e), and on to the final stage, the hand-off views,
the own checks and the whole sign-off run. Everything before the trim
stage is run 015's, unchanged (the stage stamps confirmed it). The trial
ran in a clone of the repository on a copy of the build folder while run
015's sign-off run read the main one, and its databases were then taken
over; ``make`` found them up to date there.

Cause
=====

The clock stage balances each lane's clk_core entry so that the lane's
registers (its pin arrival plus the insertion of its slow view, 160.5 ps)
meet the latest region tree. The leaf balance at global route then moved
the top's leaves about 50 ps later on the routed wires and left the
lanes' entries as they were. On run 015's final database the lanes'
registers averaged 422.7 to 426.8 ps and the top's regions 483.7 to
503.2 ps at SS, and the skew across levels is the latest top register
(523.7 ps) less the earliest lane register.

Change
======

The trim stage first brings each lane's registers within half a buffer of
the mean clock arrival of the top's own clk_core flops, with BUFx2 cells
ahead of the lane's clk_core pin (``flow/mrx_top/eco_trim.tcl``, step 0).
Each round measures the step that its buffers took.

========================= ============ ============ ============ ============
Lane entry, SS            u_lane0      u_lane1      u_lane2      u_lane3
========================= ============ ============ ============ ============
Registers before          411.8 ps     413.9 ps     412.2 ps     410.3 ps
Buffers                   3            3            3            3
Registers after, estimate 495.8 ps     498.3 ps     496.5 ps     494.6 ps
Step per buffer           28.0 ps      28.1 ps      28.1 ps      28.1 ps
========================= ============ ============ ============ ============

The top's flops averaged 488.8 ps in the stage's session (extracted wires,
new nets estimated from placement). The later lane clocks took the lane 3
hold miss of run 015 (-0.7 ps) away, and one hold buffer remained, on
u_pilot_det2.clear_in_reg/SI (+1.0 ps). The stage changed 13 cells and 18
nets; pin access found an access point for the 26 new pins, and the
incremental route passed with 3 markers after its first pass and none
after its second (11 minutes of routing, 22 minutes for the stage). No
other wire was touched.

Results
=======

The final stage read setup 0.0 ps and hold +3.5 ps on its own extraction.

Flat timing, both final netlists with their SPEF (``make flat-timing``):

================ ============= ============= ============ ============ ==========
Session          Overall       Inside top    Lane to top  Top to lane  Run 015
================ ============= ============= ============ ============ ==========
func SS setup    +4.9 ps       +4.9 ps       +143.4 ps    +54.2 ps     +4.9 ps
func FF hold     +6.0 ps       +6.0 ps       +28.5 ps     +37.8 ps     +1.3 ps
shift SS setup   +6,392.6 ps   +6,473.9 ps   +6,392.6 ps  +6,433.5 ps  same
shift FF hold    +6.0 ps       +6.0 ps       +28.5 ps     +37.8 ps     +1.3 ps
================ ============= ============= ============ ============ ==========

Every session found 0 unconstrained endpoints and every register clocked.
Lane to top setup fell by the lanes' later clock (181.6 to 143.4 ps) and
top to lane hold likewise (61.9 to 37.8 ps); lane to top hold rose from
+1.3 to +28.5 ps.

Clock report on the routed, extracted wires at SS (``make clock-report``):

=============================== ============ ============ ==========
Figure                          Run 015      Run 016      Limit
=============================== ============ ============ ==========
Trunk, latest gate output       186.4 ps     186.4 ps     220 ps
Gate spread                     6.8 ps       6.8 ps       15 ps
clk_core insertion at the top   523.7 ps     523.7 ps     595 ps
clk_core skew at the top        58.8 ps      58.8 ps      80 ps
clk_core skew across levels     110.6 ps     54.1 ps      100 ps
Lane region means               422.7 to     479.3 to     --
                                426.8 ps     489.4 ps
clk_fab insertion, skew         135.5, 16.7  135.5, 16.7  595, 80 ps
clk_lane insertion, skew        267.3, 17.7  267.3, 17.7  595, 80 ps
Clock slew, worst clock pin     57.0 ps      57.0 ps      60 ps (TT)
=============================== ============ ============ ==========

The routed lanes' registers came out 7 to 15 ps earlier than the stage's
estimate, 479.3 to 489.4 ps against the top's 483.7 to 503.2 ps.

The hand-off clock report (``make handoff-clock-report``, SS, TT and FF,
the lanes counted by their own databases from the port) reads clk_core's
skew across levels at 45.7 ps, with the same trunk, spread, insertion and
skew as above, clock slew 51.9 ps at TT and idle power 4.21%
(``doc/clock_report.txt``).

Other own checks on the final databases: scan shift passed on all 32
chains (20,559 scan flops, each on one chain), utilization 53.0%, lane
channels 2.14 to 2.18 um, SLVT 0% of 88,607 cells, the four-state reset
check 86 of 86 on both final netlists, and idle power 2.616 mW against
62.095 mW at full load (4.21%, limit 15%).

Sign-off
========

``make handoff-mrx_top`` wrote the top's views again; the abstract is
unchanged and the three Liberty views were committed (commit 23adfca).
``signoff run signoff/mrx_top.toml --record -j 8`` on these databases, with
no sign-off row left in ``signoff/pending``, gave SIGNOFF PASS: 30 checks passed, frozen,
antenna and faults not applicable, in 32 minutes (DRC 29 of them).

================================= =============================================
Figure                            Run 016, sign-off
================================= =============================================
Setup at SS, func                 +4.9 ps (inside the inversion engine)
Hold, worst corner                +3.5 ps at FF, lane2_data[15] into u_lane2
Hold at SS, TT                    +22.1 ps, +15.8 ps
Slew, capacitance                 0 pins over; worst slew 299.4 ps at SS
Clock skew, port skew, clock slew 56.6 ps, 22.2 ps (limit 47.05), 51.9 ps at TT
IR drop                           1.44% VDD, 1.13% VSS (limit 2.0%)
Power at TT, workload             179.2 mW, 140.1 mW of it in the SRAMs
DRC, LVS, routing                 0 violations, clean, 0 opens and shorts
Rebuilt abstracts                 4 of 4 equal to the committed ones
Coverage, mutants                 99.8% lines, 99.5% branches; 29 of 30
                                  mutants caught, 16 of 20 in control
Wire length, cell area            778,147 um; 12,439.5 um2
================================= =============================================

The figures went to ``runs/signoff.csv``. Every timing and power figure
that touches an SRAM rests on the macros' typical-only views and is an
estimate.

The lane's release run on its run 015 databases, ``signoff run
signoff/mrx_lane.toml --release -j 4`` with its own output folder, gave
SIGNOFF PASS with 29 checks passed, its figures within 2% of
``runs/signoff.csv``. ``make signoff`` now runs both levels' sign-off as
release runs.

A clean clone of commit ce4f75e with an empty HOME passed CI, 16 of 16
steps, in 8.7 minutes.

The top's release run on the same databases, ``signoff run
signoff/mrx_top.toml --release -j 8`` with its own output folder, gave
SIGNOFF PASS with 31 checks passed, its record check among them (17 of 17
figures within 2% of ``runs/signoff.csv``), in 37 minutes beside other
runs.

``scripts/signoff.sh`` now runs the lane's sign-off run and the checks
that need no top beside the top's flow, and the top's sign-off run beside
the checks of the top's final database. It was tried in the clone on the
same databases, where every build step found its stage up to date: 17 of
17 steps passed in 49 minutes beside the top's release run (lane sign-off
13 minutes, top sign-off 32 minutes, idle power 9 minutes, scan shift of
the top 7 minutes). The clone has no specification lock beside it, so the
lock check was not applicable there; the top's sign-off otherwise passed
30 checks, record among them.

The trim, fill and final stages were then run once more in the clone from
the same second-stage database at 8 threads: the final DEF and netlist are
byte for byte those of this run, and so is the SPEF but for its date line
(the databases differ in their bytes). The earlier stages were not run
again.

Not run: one ``make signoff`` from an empty build folder at one commit
(release 1.0).
