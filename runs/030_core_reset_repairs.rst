=====================================================================
Run 030: both levels from the core-reset repairs
=====================================================================

One ``make signoff`` with ``THREADS=10`` in a fresh clone at commit
2878cdc, which carries the two core-reset repairs, with an empty build
folder, from 15:49 UTC. The clone was moved on to c0ffd5c during the run,
which changed the bench, the documents, the lane's sign-off configuration
and the committed lane views, but no input of the flow.

Repairs
=======

A core reset that a lane's write side did not take (its clk_lane stopped,
or no lane edge while the reset was low) left its write pointer where it
was, up to 31 words from the read pointer's reset value. The stepped flush
needed about 36 core cycles, the 32-cycle drain closed the lane's gate
first, and one stale word met the next frame (OVERFLOW). The pointers and
their synchronisers now take only the write side's reset, so both restart
together or neither does, and the flush of a link-down empties the FIFO.

A core reset of one cycle closed the regional gates before the sequencer
and the lanes took it, two and three registers later on their gated
clocks. The sequencer never reset and every lane stayed in reset
(LANE_RESET at the next link-up). The gates now stay open until four
cycles after the release, and a lane's gate also while its sts_lane_reset
is high.

Lane
====

The lane went to GDS, its views and its hand-off in 20 minutes. Its
slow view's clk_lane mean is 222.6 ps, within the 2 ps that the top's
clock stage allows around the 222 ps of its lane budgets.

The release run of ``make signoff`` failed two checks: rebuilt (run 026's
views were committed) and crossings. Synthesis now keeps
``u_fifo.read_gray[4]_reg`` instead of merging it into
``read_pointer[5]``, so the Gray pointer entry's ``read_pointer[5]_reg``
matched nothing:

::

    fail synchroniser/u_fifo.write_gray[*]_reg: u_fifo.read_pointer[5]_reg:
    matches no crossing that an earlier entry has not taken

4818e6f lists the two Gray registers alone and commits the lane's views.
``signoff run signoff/mrx_lane.toml --record -j 4`` at c0ffd5c, with
``core_reset_lanes_stopped`` added to the lane's bench: SIGNOFF PASS, 27
checks.

=============================== =============== ===============
Figure                          Run 027         Run 030
=============================== =============== ===============
Setup slack at SS               +16.7 ps        +8.5 ps
Hold slack at FF                +2.5 ps         +5.7 ps
clk_lane insertion at SS        228.7 ps        229.2 ps
Clock skew                      18.9 ps         17.8 ps
Static IR drop                  0.18 %          0.16 %
Standard-cell area              2,675.1 um2     2,672.1 um2
Placed cells                    18,365          18,363
Bench runs, RTL simulation      nine, 22.2 s    ten, 32.2 s
Mutants caught, all / control   26 of 30, 18/20 26 of 30, 18/20
=============================== =============== ===============

Coverage stays at 100 % of lines and branches, and the six mutant
survivors are those of run 029.

Top
===

The top's flow ran from 16:10 UTC. The figures below were read from its
stage logs while it ran; the logs were lost with the machine.

=============================== ==========================================
Stage                           Figures at SS
=============================== ==========================================
Placement                       WNS -4.5 ps before repair, 0.0 after
Clock trees                     hold +5.3 ps
Global route                    WNS -46.4 ps, TNS -356.9 ps, hold -5.6 ps
First ECO stage (5_3_eco)       WNS about -0.8 ps on its estimate; its
                                reroute ended with 0 markers
Second ECO stage (5_4_patch)    WNS about -4.8 ps, hold +6.3 ps on its
                                estimate; reroute in progress
=============================== ==========================================

The machine was shut down at about 19:30 UTC during the second ECO stage's
reroute, and every database of the run was lost with it. Run 031 repeats
the run from an empty build folder.
