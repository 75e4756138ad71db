=====================================================================
Run 025: empty build at 969ea59, top equal to run 024's
=====================================================================

One ``make signoff`` in a fresh clone at commit 969ea59 with an empty
build folder and ``THREADS=8``, from 12:53 to 17:07 UTC, beside run 024
and other work (at times over 15 threads in all, so the stage times are
long). The checkout was not moved.

Stages
======

- Lane: ``6_final.odb`` byte for byte run 023's. Top: ``3_place.odb`` and
  ``4_clock.odb`` byte for byte run 023's.
- Trim stage (15:32 to 16:18): its log equals run 024's but for thread
  counts and times: 12 lane entry buffers, 5 cells swapped, 5 hold buffers
  in round 1 (17 cells, 26 nets, 0 markers), scan_in[24] into
  product_imag[55]_reg/SI at -2.5 ps after that route, one buffer in round
  2 (2 nets, 0 markers), worst hold +4.3 ps after it, nothing in round 3.
- The top's ``6_final.def``, ``6_final.v`` and hand-off LEF and Liberty
  views (SS, TT, FF) are byte for byte run 024's, and its SPEF differs
  from run 024's only in its date line: run 024's trim stage at 6 threads
  and this run's at 8 gave the same layout.

Results
=======

Lane: SIGNOFF PASS (28 checks). Bench, loop latency, reset four-state,
scan and final checks passed.

Top: SIGNOFF FAIL, 29 checks passed and one failed: rebuilt, since the
Liberty views committed at 969ea59 are run 016's (1,560 to 1,572 entries
differ from the ones built). Record passed against run 016's figures
within its tolerance. Setup +7.7 ps at SS, hold +4.3 ps at FF, as in run
024. Every own check of the top passed: flat timing func SS +7.7 ps,
func FF and shift FF +4.3 ps, shift SS; clock report (clk_core skew
42.4 ps across levels in the flat report); idle power 4.28%; scan shift;
final checks; reset four-state on both netlists.

The views that this run built are the ones committed from run 024 (commit
2606128), so a ``make signoff`` from an empty build folder at a commit
that carries them is expected to pass the rebuilt check; that run has not
been made.
