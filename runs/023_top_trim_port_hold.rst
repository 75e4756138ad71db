=====================================================================
Run 023: empty build, trim stage changed three times, hold at FF missed
=====================================================================

One ``make signoff`` in a fresh clone with an empty build folder and
``THREADS=8``, started at commit 24954b6 at 05:30 UTC beside run 022 (at a
lower priority). Its checkout was moved while it ran, each time with the
build folder kept, so that only the stages whose inputs changed ran again:
to 2a35943 (30 ps of setup counted per lane-input buffer) before the
second ECO stage, and to e481c56, ed35c13, 32c4500 and d9921c2 before the
trim stage. It is a record of progress, not a from-empty run of one
commit.

Stages
======

- Lane databases, top ``3_place.odb``, ``4_1_tree.odb`` and ``4_clock.odb``
  byte for byte run 022's; ``5_3_eco.odb`` with a DEF equal to run 022's.
- Second ECO stage (2a35943, 07:53 to 08:39): lane_valid took 3 buffers in
  lanes 0, 1 and 3 (4, 3 and 4 in run 022); 328 cells, 419 nets, full
  reroute, 0 markers.
- Trim stage at e481c56, ed35c13 and 32c4500: each stopped on its first
  hold buffer with EST-0104 (inconsistent parasitics state). The stage had
  swapped 5 cells for setup just before and inserted buffers with no fresh
  read of the parasitics; run 021's trim swapped nothing before its hold
  buffer and run 022's buffered nothing. At d9921c2 (parasitics read again
  after the swaps, SDC read once on the extracted wires, 8 ps of hold kept
  on endpoints fed from input ports) it passed, 09:13 to 09:35: 12 lane
  entry buffers, 5 cells swapped, 5 hold buffers at the SI pins of the
  scan inputs 19, 22, 21, 26 and 18 (read at +0.8 to +7.2 ps), 17 cells
  and 26 nets, incremental route passed with 0 markers.
- The checks of the interrupted starts wrote to the same
  ``signoff_checks/steps.txt``, which lists some lane steps twice.

Results
=======

Lane: SIGNOFF PASS (742 s). Bench, loop latency, reset, scan and final
checks passed on both levels; flat timing func SS and shift SS passed;
clock report and idle power passed.

Top: its sign-off run, and a second one in the working checkout with
this run's top views copied in (``--record``, not kept), gave SIGNOFF
FAIL on slack: hold -2.3 ps at FF, scan_in[24] into
u_inv_engine.datapath_g[0].u_datapath.product_imag[55]_reg/SI; setup
+7.7 ps, 178.9 mW; every other check passed, the rebuilt views among them
in the second run. Flat timing func FF and shift FF read the same path at
-5.8 ps.

That endpoint read +9.9 ps in run 022's flat timing. On this run's final
database its wire from the scan input buffer to the SI pin takes 16.6 ps
with 63 ps of slew against 29.7 ps and 105 ps in run 022, and the
register's hold time falls from -4.2 to -0.7 ps: 15.7 ps less slack. The
trim stage listed it outside its margin before its changes; the net is
not one that the stage names, and which of its 17 new, resized or moved
cells or 9 destroyed wires shortened it was not found. The stage does not
time the result of its own route; sign-off does.

Not done: the top's views and ``runs/signoff.csv`` stay run 016's.

Layout: ``doc/images/mrx_top_final_023.png`` (``make picture BLOCK=mrx_top
STAGE=6_final`` on this run's final database).
