=====================================================================
Run 028: the trim stage sizes the drivers of a setup path
=====================================================================

``make signoff`` with ``THREADS=8`` in run 027's build folder and clone,
moved to commit 8423eab, from 05:39 UTC. Only the trim stage's script
changed, so the lane and the top up to the second ECO stage were not
rebuilt: the trim stage and every step after it ran on run 027's
databases. signoff.sh started the top's release sign-off on the top views
committed at 8423eab, which were run 024's; it was stopped 21 s in, the
views that this run built were copied into the clone, and the top's
sign-off ran with ``--record`` at 06:56 instead.

Trim stage
==========

Its first round put 12 entry buffers on the lanes' clk_core pins, three
hold buffers and, with the new step, three larger drivers on the one
setup path within its margin:

::

    size: _072671_ AO221x1_ASAP7_75t_L at 228.1 ps to AO221x2_ASAP7_75t_L
    size: _072150_ AND2x2_ASAP7_75t_L at 254.1 ps to AND2x4_ASAP7_75t_L
    size: place14839 BUFx4_ASAP7_75t_L at 152.8 ps to BUFx5_ASAP7_75t_L
    eco: 18 new, resized or moved cells, 31 nets changed
    eco: incremental route passed
    eco routed, round 1:
    wns max 0.0
    worst slack min 5.6

The second round put one hold buffer ahead of
u_pilot_det0.negative_second[1]_reg/SI, a scan input path at +6.9 ps
within the port margin of 8 ps, and its route passed with 0 markers,
setup met and hold +5.6 ps on the stage's own extraction. The stage took
56 minutes.

=========================== ============ ============
Trim stage, own extraction  Run 027      Run 028
=========================== ============ ============
Setup WNS at SS             -7.5 ps      0.0 ps (met)
Setup TNS at SS             -7.5 ps      0.0 ps
Worst hold                  +4.4 ps      +5.6 ps
Routing markers             --           0
=========================== ============ ============

Results
=======

Own checks of the top on run 028's final databases, with their SPEF:

==================================== ==========================================
Check                                Result
==================================== ==========================================
Flat timing, func SS setup           pass, +6.2 ps (read_select[3] into a
                                     channel macro's wd_in[2])
Flat timing, func FF and shift FF    pass, +4.8 ps (scan_in[20] into
hold                                 u_pilot_det0.carry_reduced[26]_reg/SI)
Flat timing, shift SS setup          pass
Scan shift, 32 chains                pass, 20,600 scan flops, longest 833
Final checks                         pass, utilization 53.1 %, channels 2.14
                                     to 2.18 um, SLVT 0 of 89,574 cells
Four-state reset on both netlists    pass, 86 signals
Idle power at TT                     pass, 4.47 % (2.814 against 62.972 mW)
Clock report                         FAIL, clk_core skew at the top 97.5 ps
                                     against 80 ps
==================================== ==========================================

The clock report's other figures are within their limits: trunk 183.8 ps,
gate spread 7.7 ps, clk_core insertion 552.7 ps, skew across levels
94.6 ps, clk_fab 143.1 ps and 21.7 ps. The top's registers on clk_core
span 455.2 to 552.7 ps (mean 479.7 ps), the latest being
u_coef_store.sram_addr[4]_reg; run 024, on the layout before the repairs,
gave 52.2 ps. The cause has not been traced, and the miss stands in
signoff/pending.

The top's sign-off run with ``--record`` had passed every check that it
had finished (rebuilt, size, placement, structure, grid, equiv, crossings,
design, bench, parasitics, electrical, slack, corners, coverage, LVS,
power, constrained, clocks, exceptions, SDC, macros) when this record was
written, and had not ended; its verdict and figures are not recorded here.


The top's die is 308.880 x 241.920 um, one 0.432 um step wider than before
the repairs: the repaired netlist has 11,599 um2 of cells against 11,573
um2, and the floorplan's width derivation rounds up. Its area, 74,724 um2,
is within the 75,200 um2 limit.
