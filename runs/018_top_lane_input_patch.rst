===================================================================
Run 018: the top with name-ordered pins and lane-input patch buffers
===================================================================

One ``make signoff`` in a clone of the repository with ``THREADS=8``. The
clone's build folder was copied from run 017's, but every stage ran again,
since the flow's inputs had changed (the make stamps count content, not
dates). The flow was at commit ee6f820 up to the first ECO stage
(``5_3_eco``); before the second ECO stage (``5_4_patch``) started, the
clone was brought to commit aa80368, which changes only that stage and the
trim stage. The run therefore stands for no single commit and is not a
release run; it decided three things, below. It ran for about 4 h 50 min.

Steps
=====

============================= ======== =========================================
Step                          Result   Figures
============================= ======== =========================================
lane flow, views, hand-off    done     6_final DEF and netlist, and the views,
                                       byte for byte as in run 017
signoff_lane (release)        pass     970 s; SIGNOFF PASS
bench, loop_latency, reset    pass     eight bench runs; 24 cycles; 86 of 86
scan_lane, final_lane         pass     as run 017
top_flow                      done     below
reset_four_state_netlists     pass     on both final netlists
scan_top, final_top           pass
flat_func, flat_shift (ss,ff) pass
clock_report, idle_power      pass
signoff_top (release)         FAIL     1,581 s; SIGNOFF FAIL, 26 passed;
                                       failed slack, electrical, rebuilt and
                                       record
============================= ======== =========================================

Top flow
========

- Canonical pin order: logged after the tree (80,758 nets, 932 of them in
  the tree) and after the clock repair (2,000 nets).
- First ECO stage: 256 cells changed, every signal wire routed again.
- Second ECO stage (commit aa80368): 134 delay buffers on lane inputs
  within 20 ps of a hold miss on the extracted wires, one BUFx2 for each
  11 ps lacking, each placed at the lane pin; the full reroute left 0
  markers.
- Trim stage: on its extracted wires the worst hold was -19.6 ps at
  u_lane2/lane_data[26], which the second ECO stage had read at +18.0 ps
  and given one buffer; lane2_data[17] read -2.8 ps, lane1_data[36]
  +0.2 ps. As written, it left lane inputs alone, put one buffer ahead of
  u_pilot_det0.digit_two[1]_reg/SI (-7.8 ps), and brought each lane's
  clk_core entry up with 12 buffers in all (lanes' registers at 494.9 to
  498.4 ps against the top's 485.7 ps). Its incremental route stopped with
  DRT-1231 on u_inv_engine...store_column_g[1].value[7]_reg/SE, a pin on
  no changed net; the second try, with the nets within 5 um of that pin's
  cell freed as well (commit ee6f820), routed to 0 markers.

Top sign-off
============

========================== ===============================================
Figure                     Run 018
========================== ===============================================
Setup at SS, func          +9.7 ps
Hold, worst                lane2_data[26] into u_lane2: -19.3 ps at FF,
                           -15.7 ps at TT, -8.9 ps at SS, in func and
                           shift (2 endpoints at FF)
Slew                       1 pin over: patch_lane_hold19269/A, 346.8 ps at
                           SS against 320
Power at TT, workload      178.87 mW
DRC, LVS, routing, IR      pass
Rebuilt views              the Liberty views differ from the committed
                           ones (run 016's) in about 1,600 entries
Record                     failed on the hold slack
========================== ===============================================

The path at FF, as sign-off reports it (arrival in ps): port 10.2,
hold15224 26.8, input870 38.6, hold15225 48.3, patch_lane_hold19347 69.1,
lane pin 75.3, against a required 94.7 (the lane's fast view asks 78.0 ps
of hold). The second ECO stage's buffer was meant for the lane pin, but the
strip between the die's edge and the lanes has no free site, so the
legaliser moved it back beside hold15225. Before the stage, hold15225 had
driven the strip's wire alone and its stage took about 74 ps (the +18.0 ps
read there); after it, hold15225 drove one buffer input (9.7 ps), the
buffer drove the wire (20.8 ps into 10.29 fF) and the wire took 6.2 ps.
The buffer made the path 37 ps faster. The slew miss is the converse: a
buffer that stayed at the lane's end of a long wire, driven over it by a
weak hold cell.

Decided
=======

- The DRT-1231 fallback of the trim stage (free the named pin's
  neighbours and route again) works on this design: second try, 0 markers.
- Lane-input hold buffers must be placed where the legaliser can keep
  them, and their count must make up the delay of the driver stage they
  relieve. Since commit ff7fd15 the second ECO stage places them beside
  the net's driver, so that the last of them drives the strip's wire, and
  counts (20 ps - slack + driver stage - 11 ps) / 11 ps buffers, up to 6
  and within the setup slack at SS.
- The committed top views stay run 016's; a run of one commit renews them.

Not run: the second ECO stage of commit ff7fd15 on this run's database
(the build folder was lost with the machine); a second run of any stage.
