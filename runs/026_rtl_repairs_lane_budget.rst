=====================================================================
Run 026: repaired RTL from an empty build, stopped at the top's guard
=====================================================================

One ``make signoff`` in a fresh clone at commit d4c293b, which carries the
five RTL repairs (lane reset behind a closed lane gate, Gray read pointer
flush, debug access behind a parked pass, LLR data in core reset,
ENGINE_BUSY ahead of PASSES), with an empty build folder and
``THREADS=8``, from 01:32 to 01:53 UTC.

Stages
======

The lane went to GDS, its views and its hand-off in 20 minutes. The top
then synthesized (79,941 cells), and its clock stage stopped on its own
guard:

::

    Error: clock.tcl, 463 clock: lane_register_arrival_max is 225 ps in the
    constraints, the slow view says 222.2

The top's lane input budgets carry the lane's mean clk_lane arrival at SS
(225 ps, from run 012's 224.7 ps), and the stage stops when the lane's slow
view has moved by more than 2 ps. The lane rebuilt with the stepped FIFO
flush gives 222.2 ps (clk_lane mean over 833 sinks, 215.8 to 228.5 ps).
Every top step after the flow was written down as not run.

Lane sign-off
=============

SIGNOFF FAIL, 26 checks passed and two failed:

- rebuilt: the committed lane views were run 015's, and the new FIFO logic
  changes 1,318 to 1,326 entries of each Liberty view and the top edge of
  the LEF's layer blockages (56.444 to 56.291 um).
- crossings: one unlisted crossing,
  ``u_fifo.read_pointer[5]_reg`` (clk_core) into
  ``u_fifo.u_read_pointer_sync.meta[4]_reg`` (clk_lane). The top bit of a
  Gray code equals the top bit of its binary value, so read_gray[4] always
  equals read_pointer[5], and synthesis merged the two registers.

Bench, loop latency, four-state reset, scan and final checks of the lane
passed.

Fixes
=====

- a3134ab: the lane's hand-off views from this run committed.
- e801aea: the top's budget carries 222 ps (run 026: 222.2 ps), and the
  lane's Gray pointer crossing lists ``u_fifo.read_pointer[5]_reg``. The
  run went on as run 027 in the same build folder.
