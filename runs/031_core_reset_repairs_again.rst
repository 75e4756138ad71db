=====================================================================
Run 031: both levels from the core-reset repairs, empty build again
=====================================================================

One ``make signoff`` with ``THREADS=10`` in a fresh clone at commit
4215a54 with an empty build folder, from 19:34 UTC on a new machine. The
flow's inputs at 4215a54 are those of run 030 (commit 2878cdc); the
commits between them changed the bench, the documents, the lane's
sign-off configuration and the committed lane views. A watcher outside
the repository was to stop the release sign-off of the top once the top's
flow passed, since the top's committed views and record are run 029's, and
to run ``signoff run signoff/mrx_top.toml --record -j 8`` in its place.

Lane
====

The lane went to GDS, its views and its hand-off in about 35 minutes,
beside a CI run in a second clone. Its release sign-off run
(``signoff run signoff/mrx_lane.toml --release -j 4``) gives SIGNOFF PASS,
28 checks, and the rebuilt check finds the views committed from run 030
equal to the ones this run built. Its figures equal run 030's: setup
+8.464 ps at SS, hold +5.739 ps at FF, cell area 2,672.1 um2, 18,003 cells
at synthesis. Coverage on the ten runs is 100 % of lines (382 of 382) and
of branches (66 of 66); mutants 26 of 30 (86.7 %, two more proved
equivalent) and 18 of 20 in control logic, with run 029's six survivors.
The ten bench runs took 46.9 s beside the top's flow, over the 40 s that
the sign-off command asks for.

``make bench`` passed with its listed miss, ``core_reset_clock_window``
(BENCH FAIL, 7 mismatches). Loop latency, four-state reset on the RTL, the
lane's scan shift and final checks passed.

Top
===

The top's stages repeat run 030's figures as far as run 030 reached:

=============================== ==========================================
Stage                           Figures at SS
=============================== ==========================================
Placement                       WNS -4.5 ps before repair, 0.0 after;
                                hold +19.1 ps
Clock trees                     WNS 0.0, hold +5.3 ps
Global route                    WNS -46.4 ps, TNS -356.9 ps, hold -5.6
                                ps; overflow 0, 985,783 um of wire
Detailed route (extracted)      WNS -64.9 ps, TNS -1,508.1 ps, hold -21.3
                                ps; 0 markers
First ECO stage, estimate       WNS -0.8 ps, hold +8.0 ps; 374 new,
                                resized or moved cells, 744 nets changed
First ECO stage, routed and     WNS -5.9 ps, TNS -16.2 ps, hold -8.8 ps;
extracted                       0 markers after its full reroute
Second ECO stage, estimate      WNS -4.8 ps, hold +6.3 ps; 259 new,
                                resized or moved cells, 337 nets changed
=============================== ==========================================

Synthesis to the end of global route took 1 h 47 min (20:10 to 21:57
UTC), detailed routing 1 h (to 22:57), and the first ECO stage, whose
route fell back to a full reroute, 1 h 17 min (to 00:14). The second ECO
stage's full reroute was running at 00:30 UTC, when this record was
written; the trim stage, the final stage, the top's hand-off and its
sign-off had not run.
