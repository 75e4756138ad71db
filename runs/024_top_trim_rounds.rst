=====================================================================
Run 024: trim stage in rounds, resumed from run 023, SIGNOFF PASS
=====================================================================

The trim stage and every later step of the top at commit 969ea59, run in a
copy of run 023's build folder whose top stages up to the second ECO stage
(``5_4_patch.odb``) were kept; the lane and those stages are run 023's
(from an empty build at 24954b6, second ECO stage at 2a35943, whose flow
files equal 969ea59's). ``make final BLOCK=mrx_top THREADS=6`` from
12:58 to 13:54 UTC, then ``make handoff-mrx_top``, the top's sign-off run
with ``--record`` in the working checkout with this run's top views copied
in, and the own checks of the top's final database. It is not a
from-empty run of one commit, and its trim stage ran at 6 threads where a
``make signoff`` runs at 8.

Cause of run 023's miss
=======================

A probe on run 023's databases timed scan_in[24] into
u_inv_engine.datapath_g[0].u_datapath.product_imag[55]_reg/SI at FF with
the SDC read on each database's own extraction: +13.1 ps on
``5_4_patch.odb`` and -2.5 ps on ``5_5_trim.odb`` (sign-off -2.3 ps). The
net scan_chain24_in kept the same wire (39 shapes, 3,409 ohm in both
extractions), but its coupling fell from 7.5 to 0.3 fF: 7.1 fF of it had
lain beside scan_chain22_in, which the trim stage rerouted when it put a
hold buffer ahead of u_pilot_det0.digit_two[1]_reg/SI. The wire's delay
fell from 29.7 to 16.6 ps and its slew from 105 to 63 ps. The reference
register of the input delay was the same in both (solve_pivot[2]_reg,
261.2 ps at FF), and a session with FF alone picked one 0.2 ps from it.

Trim stage at 969ea59
=====================

Each route is extracted in a session of its own and timed again, and
what it moved into the margin takes another round (hold buffers, setup
swaps, incremental route), up to three routes.

- Round 1, as in run 023: 12 lane entry buffers, 5 cells swapped for
  setup, 5 hold buffers at scan-input SI pins (+0.8 to +7.2 ps), 17 cells
  and 26 nets, incremental route with 0 markers. Timed on its extraction:
  product_imag[55]_reg/SI at -2.5 ps, lane1_data[44] and lane1_data[24]
  into u_lane1 at +5.4 and +6.5 ps (fed from input ports, so held to the
  8 ps margin; lane inputs take buffers only within 3 ps).
- Round 2: one buffer ahead of product_imag[55]_reg/SI, 1 cell and 2 nets,
  incremental route with 0 markers. Timed on its extraction: worst hold
  +4.3 ps, the two lane inputs unchanged.
- Round 3: nothing that the stage mends; no route.

Results
=======

Top sign-off (``--record``, 30 checks): SIGNOFF PASS, with the rebuilt
check comparing the top views of this run. Setup +7.7 ps at SS
(u_chan_store.write_debug[0]_reg to an SRAM data input); hold +4.3 ps at
FF (u_coef_store.stream_data[112]_reg into
u_pilot_det1.carry_reduced[27]_reg/SI), +8.4 ps at TT and +8.6 ps at SS
(lane1_data[24] into u_lane1); 178.9 mW at TT on the workload; IR 1.41%
VDD and 1.13% VSS; 0 pins over the slew limit (worst 297.5 ps at SS);
clock slew 51.2 ps at TT; routing 0 opens, shorts and rule violations;
DRC passed on its windows. ``runs/signoff.csv`` holds its figures.

Own checks on the final databases (a script with the top section of
``scripts/signoff.sh``, without the sign-off run): all passed. Flat
timing func SS setup +7.7 ps, func FF and shift FF hold +4.3 ps (same
path as sign-off), shift SS +6,385 ps; inside each lane hold +8.2 to
+8.3 ps and setup +16.1 ps. Clock report PASS (trunk 187.4 ps, gate
spread 5.8 ps, clk_core insertion 512.2 ps, skew 52.2 ps at the top and
51.6 ps across levels, clock slew 51.2 ps at TT). Idle power 4.28%
(2.649 against 61.870 mW). Scan shift PASS on every chain, 20,559 scan
flops. Final checks: utilization 53.0%, channels 2.14 to 2.18 um, SLVT 0
of 88,466 cells. Reset four-state PASS on both netlists (86 signals).
The lane's checks are run 023's (SIGNOFF PASS).

Committed from this run: the top's Liberty views (its LEF equals the one
committed), ``runs/signoff.csv``, ``doc/clock_report.txt`` and
``doc/images/mrx_top_final_024.png`` (``make picture BLOCK=mrx_top
STAGE=6_final``).

Not shown: whether a from-empty run at 8 threads repeats this run's trim
stage, whose round 2 route ran at 6 threads.
