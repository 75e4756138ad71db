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
route fell back to a full reroute, 1 h 17 min (to 00:14). Every process on
the machine stopped at about 00:35 UTC, during the second ECO stage's
full reroute. ``make signoff THREADS=10`` was started again in the same clone
and build folder at 01:01 UTC: the lane's steps and the top's stages up
to the first ECO stage were taken as built, and the second ECO stage ran
again from its start.

=============================== ==========================================
Stage                           Figures at SS
=============================== ==========================================
Second ECO stage, routed and    WNS -0.6 ps, hold +2.0 ps (the trim
extracted                       stage's extraction); 0 markers after its
                                full reroute (done 02:21 UTC)
Trim stage                      20 lane-entry buffers (five on each lane's
                                clk_core, its registers from 400 to 405
                                ps up to 520 to 525 ps against the top's
                                mean of 519.0 ps), 2 hold buffers, no swap
                                (the one endpoint within 2 ps had only
                                LVT cells); 22 cells and 28 nets changed
Trim stage's route              DRT-1231 on u_gate_pilot.u_icg/CLK in both
                                incremental tries, then a full reroute of
                                every signal wire: 0 markers (04:10 UTC),
                                not timed again by the stage
Final (flow's extraction)       WNS -6.9 ps, TNS -6.9 ps, hold +5.3 ps
=============================== ==========================================

The worst path, in the final report and in sign-off:

::

    u_chan_store.read_select[3]_reg (clock 539.4 ps, on a leaf that the leaf
      balance had given seven BUFx2 ahead of its driver)
      -> INVx4, BUFx16f, BUFx12f, BUFx6f (fan-out of read_select, all LVT)
      -> AO222x2_L (133.9 ps slew) -> BUFx2_L (127.0 ps) -> AO21x2_L
      -> BUFx3_L (124.9 ps)
      -> u_chan_store.g_bank[1].g_slice[1].u_sram.u_macro/wd_in[27]
         (macro clock 386.7 ps after the edge)
    slack -6.9 ps

Results
=======

The top's flow passed at 04:40 UTC, and the watcher stopped the release
sign-off of the top and ran ``signoff run signoff/mrx_top.toml --record
-j 8`` on this run's views. It failed one item, setup at SS:

::

    FAIL  slack        35 of 36 items passed, 686 s
            fail setup/func/SS: -0.006935 ns (at least 0),
            u_chan_store.read_select[3]_reg/QN to
            u_chan_store.g_bank[1].g_slice[1].u_sram.u_macro/wd_in[27];
            1 of 26431 endpoints miss, by 0.006935 ns in all

Every other check that it reached passed (rebuilt, size, placement,
structure, grid, design, equiv, crossings, coverage, bench, parasitics,
electrical, corners, lvs, macros, exceptions, constrained, clocks, sdc,
power, routing, gatesim). It was stopped during drc, since the verdict
was given and run 032 needed the cores. Sign-off read the same miss as
the flow's final report (-6.935 ps against -6.9 ps).

The own checks in ``steps.txt``: the lane's sign-off (release run, 28
checks), bench, loop latency, four-state reset on the RTL and on both
final netlists, scan shift of both levels, final checks of both levels,
flat timing in shift at SS and FF and in func at FF, the clock report and
idle power passed; flat timing in func at SS failed on the same path at
-6.9 ps.

Run 032 mends the miss on this run's trim database with a stage that
swaps the path's cells to SLVT (commit 2db1ff6).
