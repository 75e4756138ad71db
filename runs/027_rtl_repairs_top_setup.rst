=====================================================================
Run 027: repaired RTL, top to the trim stage, one setup miss
=====================================================================

``make signoff`` with ``THREADS=8`` in run 026's build folder and clone,
moved to commit e801aea (the top's lane budget of 222 ps and the lane's
Gray pointer crossing), from 02:16 UTC. The lane's databases were up to
date and were not rebuilt. The top started from its synthesized netlist,
since its constraints changed. During the run the clone was moved on to
c4e0b23, which changed the bench, documents and run records but no input
of the flow. The run was stopped in the trim stage at 05:38, once that
stage had read a setup miss that none of its steps could mend.

Lane
====

SIGNOFF PASS as a release run (28 checks), on the views committed at
a3134ab. A later ``--record`` run at c4e0b23 also passed (27 checks, record
not applicable) and wrote the lane's figures into ``runs/signoff.csv``.

=============================== =============== ===============
Figure                          Run 015         Run 027
=============================== =============== ===============
Setup slack at SS               +16.2 ps        +16.7 ps
Hold slack at FF                +3.5 ps         +2.5 ps
clk_lane insertion at SS        --              228.7 ps
Clock skew                      17.9 ps         18.9 ps
Static IR drop                  0.16 %          0.18 %
Standard-cell area              2,670.9 um2     2,675.1 um2
Placed cells                    18,381          18,365
Mutants caught, all / control   26 of 30, 18/20 26 of 30, 18/20
=============================== =============== ===============

The bench, loop latency, four-state reset, scan and final checks of the
lane passed.

Top stages
==========

=========================== ====== =============== ============== ===============================
Stage                       End    Setup (ps)      Hold (ps)      Note
=========================== ====== =============== ============== ===============================
Placement                   02:22  0.0             --             79,941 cells at synthesis
Clock                       02:32  0.0             +6.2           gate outputs 183.4 to 187.9 ps
Global route                03:02  -39.9           -7.7           0 overflow, 1,786 hold buffers
Detailed route              03:42  --              --             0 violations
First ECO stage             04:26  -92.4 to -8.9   -36.3 to +8.0  full reroute
Second ECO stage            05:12  -10.8 to -10.2  -8.9 to +6.2   full reroute
Trim stage, its extraction  --     -7.5            +4.4           one setup endpoint
=========================== ====== =============== ============== ===============================

The second ECO stage swapped 228 and then 8 cells to LVT and left six
endpoints within its 12 ps margin with nothing to swap. On its routed
database the trim stage read one setup miss, and its swaps found nothing:

::

    eco routed:
    wns max -7.5
    tns max -7.5
    worst slack min 4.4
    swap round 1: 1 endpoints within the margin, 0 cells swapped

Cause
=====

A timing session on the second stage's routed database with the trim
stage's extraction showed the path:

::

    u_chan_store.write_debug[0]_reg/QN  SDFHx1_R     110.1
    _071239_/Y                          INVx4_L       29.5
    place14839/Y   fanout 35, 45.0 fF   BUFx4_L       80.8   slew 152.8
    _072150_/Y     37.9 fF              AND2x2_L     107.9   slew 254.1
    _072671_/Y     17.7 fF              AO221x1_L    139.6   slew 228.1
    _072674_/Y     31.8 fF              AO21x2_L     103.8   slew 218.1
    place12816/Y                        BUFx2_L       70.4
    u_chan_store.g_bank[0].g_slice[1].u_sram.u_macro/wd_in[72]
                                                  slack -7.5

The debug write data reaches the channel macros' write word through the
read return bus. Every cell is already LVT, and the drivers run at two
to three times the slew of a well-sized net, so the remedy is drive
strength, which no ECO stage applied.

Fix
===

8423eab: each round of the trim stage gives every driver on a path within
its setup margin whose output slew is over 100 ps the next drive strength
of its family, and legalises and routes those cells with the round's other
changes. On the same database and extraction a probe sized place14839 to
BUFx5, _072150_ to AND2x4 and _072671_ to AO221x2 and read the path at
+105.8 ps, worst hold unchanged at +5.6 ps. The trim stage and the steps
after it go on as run 028 in this build folder.

Not checked
===========

The top's final database, views and own checks were not reached, so the
top has no sign-off verdict from this run.
