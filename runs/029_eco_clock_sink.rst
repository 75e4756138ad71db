=====================================================================
Run 029: the ECO stage moves a far clock sink to a nearer leaf
=====================================================================

``make signoff`` with ``THREADS=8`` in run 027's build folder and clone,
moved to commit 8b61904. The lane and the top up to the detailed route
were not rebuilt; the three ECO stages and the final stage ran on run
027's detailed route. The first try, at a1521b5, stopped in the first ECO
stage with EST-0104 (inconsistent parasitics state) after the new step
had moved its pin; 8b61904 reads the parasitics again after a move.

Cause
=====

Run 028's flat clock report read clk_core skew at the top at 97.5 ps. A
trace of the clock path at each stage showed that the tree builder had put
u_coef_store.sram_addr[4]_reg on clknet_leaf_34 of the coefficient tree,
whose driver stood 70 um away; the reg's pin read 68.9 ps of slew at SS
after the ECO stage had upsized that driver to BUFx24, and the stage then
put a BUFx4 beside the pin (eco_clock20797), which took its arrival from
497.8 to 552.7 ps.

ECO stage
=========

::

    clock sink u_coef_store.sram_addr[4]_reg/CLK: 71.2 um from its leaf clknet_leaf_34_u_gate_coef_u_icg_driver_out, moved to clknet_leaf_33_u_gate_coef_u_icg_driver_out at 9.7 um
    clock sinks: 1 moved to a nearer leaf
    clock sinks: 0 buffers, 0 trunk sinks left over the limit at SS

The trim stage sized the same three drivers as in run 028. Its
incremental route ended with 42 markers on its second try and fell back to
a full reroute (0 markers), whose result the stage does not time again.

Results
=======

The top's sign-off with ``--record -j 8`` on run 029's views (copied into
the clone): SIGNOFF PASS, 29 checks passed. Lane sign-off with
``--record -j 4`` at a33989d (nine bench runs, same lane databases):
SIGNOFF PASS, 27 checks.

==================================== ==========================================
Check                                Result
==================================== ==========================================
Top sign-off setup at SS             +0.4 ps (read_select[3] into a channel
                                     macro's wd_in[10])
Top sign-off hold                    +5.4 ps FF, +14.5 ps TT, +20.2 ps SS
Top IR drop                          1.28 % VDD, 1.13 % VSS (estimate)
Top power, workload, TT              180.0 mW (estimate)
Flat timing                          setup +0.4 ps SS, hold +4.8 ps FF
Clock report                         pass: clk_core skew at the top 51.6 ps
                                     (455.7 to 507.3 ps), across levels
                                     49.2 ps, trunk 184.2 ps, spread 7.4 ps
Scan shift, 32 chains                pass, 20,600 scan flops
Final checks                         pass, utilization 53.1 %, SLVT 0
Four-state reset on both netlists    pass, 86 signals
Idle power at TT                     pass, 4.46 % (2.811 against 62.965 mW)
==================================== ==========================================

The signoff.sh release runs were not used as verdicts: the lane's was
stopped for the ``--record`` run on nine bench runs, and the top's failed
its rebuilt check on the views committed before this run.
