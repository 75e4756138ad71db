==============================================================
Run 020: from an empty build folder, stopped in the trim stage
==============================================================

One ``make signoff`` in a fresh clone with an empty build folder and
``THREADS=8``, at commit e54de80 (flow as 7bfa0b5), from 17:31 UTC. The
machine was new, so no earlier build folder existed. The run is a record of
progress, not a release run: the trim stage stopped the top's flow, and
the clone was brought to commit cba03e4, which changes only the trim
stage's route (``flow/lib/eco_route.tcl``), and ``make signoff`` was
started again in it at 21:02, which redid the trim stage from the second
ECO stage's database and kept every earlier stage.

Stages
======

============================= ============ ===================================
Step                          Ended (UTC)  Result
============================= ============ ===================================
lane flow, views, hand-off    17:57        lane rebuilt; signoff_lane (release)
                                           SIGNOFF PASS in 772 s, then 912 s
                                           in the second start
bench, loop latency, reset,   18:12        pass (loop latency 24 cycles, 86 of
scan_lane, final_lane                      86 reset outputs known)
top synthesis                 17:49
top floorplan, placement      17:54
top tree and clock repair     18:01
top global route              18:28        global-route estimate: setup
                                           WNS -2.9 ps, hold -5.1 ps
top detailed route            18:59        0 markers, 31 min of routing
first ECO stage               19:40        262 new, resized or moved cells,
                                           515 nets; full reroute, 0 markers
second ECO stage              20:17        323 lane-input delay buffers beside
                                           their drivers; 330 cells, 420 nets;
                                           full reroute, 0 markers
trim stage, first start       20:59        stopped: 2 markers (below)
trim stage, second start      22:47        incremental tries: 2 markers;
                                           full reroute: 0 markers; stage
                                           stopped by the out-of-memory
                                           killer (below)
============================= ============ ===================================

Each stage read, on its own extraction of the stage before:

============================ ========== ========== =========================
Stage, before its changes    WNS (SS)   TNS (SS)   worst hold
============================ ========== ========== =========================
first ECO stage              -29.4 ps   -596.7 ps  -25.9 ps
second ECO stage             -2.8 ps    -3.5 ps    -13.0 ps
trim stage                   0.0 ps     0.0 ps     +1.4 ps
============================ ========== ========== =========================

Lane antenna inputs
===================

The second ECO stage listed every lane input within 20 ps of a hold miss on
its extracted wires (worst u_lane1/lane_data[22] at -13.0 ps, driver stage
30.8 ps) and gave them 323 BUFx2 in all, 3 to 5 each, placed beside each
net's driver at x = 87.9 to 88.9 um, east of the lanes; the setup slack of
the listed inputs was 607 ps and more, so the setup bound cut none. After
that stage's full reroute, the trim stage found no lane input within its
3 ps margin (0 delay buffers) and the worst hold of the die at +1.4 ps
before its changes, +3.9 ps after them. This is the first run in which
the lane inputs left the second ECO stage without a hold miss; the top's
sign-off has not judged it.

Trim stage
==========

The trim stage brought each lane's clk_core entry up to the top's mean
register arrival with 3 BUFx2 of 25.0 ps a lane (lane registers at 410.3
to 414.3 ps against 485.5 ps), added no hold buffer, and changed 12 cells
and 16 nets. Its incremental route:

- Try 1 stopped on DRT-1231 at u_inv_engine.channel[21]_reg/SE, a pin of
  no changed net, although pin access had left 0 standard cell pins
  without an access point. The fallback freed 9,381 nets near the changed
  cells and that pin; the count is large because the changed nets include
  the clock nets into the entry chains.
- Try 2 went from 4,068 markers to 2 after its fourth pass and kept the
  same 2 through every pass to the 64th: shorts on M3 between
  net15126 (a scan enable net) and u_gate_lane0_u_icg_driver_out at
  (88.740, 31.801) to (88.758, 31.957) um, beside the Y pin of
  u_gate_lane0_u_icg_driver_out_delay0_0 (BUFx2 at 88.506, 31.59), and
  between _010963_ and u_lane1_entry_1_0_out at (89.892, 91.741) to
  (89.910, 91.805) um, beside lane 1's new entry chain. Both lie in the
  strip east of the lanes where the second ECO stage had put its
  lane-input buffers.
- The route stage then stopped the flow, since every route stage stops on
  a marker that the router leaves (commit be1cf09): the fallback handled
  only DRT-1231.

Commit cba03e4 gives a route that ends with markers the same fallback: the
markers' own nets, clock nets among them, and every signal net with a pin
within 5 um lose their wires and the route runs again. On the second start
the trim stage repeated the first exactly up to its second try (the same
DRT-1231, the same 2 markers); try 3 freed 770 nets around the two markers
and went from 403 markers after its first pass back to the same 2 shorts
at the same places, and so did try 4. The stage then routed every signal
wire again from its guides in a session of its own (29.5 min of routing):
0 markers.

Before that session could hand back, the out-of-memory killer stopped the
stage's own session (19.4 GB resident), which holds its database while
the reroute session runs (14.2 GB, peak 20.4 GB): a probe of the trim
stage (below) ran beside it on the same 48 GB machine. Make then deleted
the saved ``5_5_trim.odb`` as the target of a failed recipe. The final
stage, the hand-off views, the top's checks and its sign-off did not run.

The pins at the two markers, read on the second ECO stage's database:
the first lies where the Y pin of u_gate_lane0_u_icg_driver_out_delay0_0
(BUFx2, x 88.651 to 88.758 um, top at 31.833 um) meets the SE pin of
u_combiner.psum[120]_reg in the row above (x 88.447 to 89.486 um, from
31.887 um), one M3 track shared by both pins' access; the second at the
QN pin of u_combiner.psum[214]_reg on the cell's east edge (x 89.788 to
89.838 um), beside which the trim stage places lane 1's new entry
buffers. The same 2 shorts, with every net around them freed, point at
the placement of the new cells and their nets' pins, not at the wires.

A probe of the trim stage with 2 free sites on either side of each new
cell (the padding of ``eco_legalise``), run on this run's second ECO stage
database at 6 threads beside it, stopped on the same DRT-1231 in its first try and
freed 9,419 nets. Its second try ended with 2 markers: the short at
delay0_0's Y pin, in the same place, and a new M3 spacing marker between
VSS and u_lane3_entry_1_1_out at (88.905, 210.043) um; the marker beside
lane 1's entry buffers was gone. The padding therefore moves the markers
and does not remove them, and it was not committed; the probe was stopped
there. The short between two old cells' pins, whose net changed only at
its far end, is the one to explain next: the second ECO stage's full
route had connected the same two pins without a marker.

Not run: the final stage, the top's hand-off views, its own checks and
its sign-off. The top's committed views and ``runs/signoff.csv`` remain
run 016's.
