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
=============================== ==========================================
