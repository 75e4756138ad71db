=====================================================================
Run 032: the fourth ECO stage on run 031's trim database
=====================================================================

Run 031's top ended at -6.935 ps of setup at SS in sign-off, on one
endpoint: u_chan_store.read_select[3]_reg into a channel macro's
wd_in[27]. Its trim stage's incremental route had stopped on DRT-1231
and fallen back to a full reroute, whose result that stage does not time
again, and every cell on the path was already LVT, so no RVT-to-LVT swap
could mend it.

Commit 2db1ff6 adds a stage after the trim stage,
``flow/mrx_top/eco_vt.tcl`` (``5_6_vt.odb``): it extracts the trim
stage's routed database in a session of its own, reads the SDC on the
extracted wires, and moves each combinational driver on a setup path
within 5 ps one flavour faster (RVT to LVT, LVT to SLVT). A twin keeps
the footprint and the pins, so no wire changes and nothing is routed
again. A swap that brings an endpoint's hold at FF within 3 ps (8 ps from
an input port), or below where it stood, is undone. The top's fill, final
and GDS steps read the SLVT flavour too.

How it ran
==========

A copy of run 031's build folder (every database up to ``5_5_trim.odb``,
and the lane's final databases and views) in a clone at 2db1ff6, with the
top's hand-off views of this run copied into the clone's ``handoff/``:

- ``make build/mrx_top/5_6_vt.odb THREADS=4``: every earlier stage was
  taken as built, by its content stamps.
- ``make final BLOCK=mrx_top THREADS=6`` and ``make handoff-mrx_top``
  (fill, final, GDS and the top's views), beside run 031's sign-off run.
- ``signoff run signoff/mrx_top.toml --record -j 8``, and beside it the
  top's own checks as ``scripts/signoff.sh`` runs them (four-state reset
  on both final netlists, scan shift, final checks, flat timing in func
  and shift at SS and FF, the clock report, idle power), then ``make
  handoff-clock-report``.

The fill, final and view steps ran at 6 threads where ``make signoff``
gives 10; a ``make signoff`` from an empty build folder at this commit
has not been run.

ECO stage
=========

::

    eco routed:
    wns max -6.9
    worst slack min 5.3
    vt 1: place13444 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
    vt 1: _072932_ AO21x2_ASAP7_75t_L to AO21x2_ASAP7_75t_SL
    vt 1: place13812 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    vt 1: _072929_ AO222x2_ASAP7_75t_L to AO222x2_ASAP7_75t_SL
    vt 1: place15022 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
    vt 1: load_slew18899 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
    vt 1: wire18900 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
    vt 1: _071719_ INVx4_ASAP7_75t_L to INVx4_ASAP7_75t_SL
    vt round 1: 1 endpoints within 5.0 ps, 8 cells swapped
    vt round 2: 0 endpoints within 5.0 ps, 0 cells swapped
    vt: 8 cells swapped

No swap was undone: hold at FF stayed at +5.3 ps on the stage's
extraction.

Results
=======

``signoff run signoff/mrx_top.toml --record -j 8`` (05:34 to 06:37 UTC)
passed 28 checks and failed one:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mrx_lane: no run of its own has judged this GDS; see 'signoff help levels'
    figures: bench_llr_gbps=34.006 bench_loop_latency_cycles=24 synth_cells=80359 die_area_um2=74724 core_area_um2=72363 cell_area_um2=12786 wire_length_um=8.2911e+05 power_mw=150.03 period_ns=0.941 setup_slack_ns=0.006809 hold_slack_ns=0.005314 timed_endpoints=53322 exceptions=20 excepted_endpoints=1560 max_delays_ns=12.823
    SIGNOFF FAIL mrx_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, faults, record

The check reads the lane's own sign-off run under ``build/signoff``,
which had been deleted from the copy of run 031's build folder. With run
031's lane run (its release run, on the same lane GDS) copied back,
``signoff run signoff/mrx_top.toml --only levels`` passes, and the whole
run was made again with ``--record -j 10`` (06:38 to 07:34 UTC), beside a CI run in a
clean clone:

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_llr_gbps=34.006 bench_loop_latency_cycles=24 synth_cells=80359 die_area_um2=74724 core_area_um2=72363 cell_area_um2=12786 wire_length_um=8.2911e+05 power_mw=182.35 period_ns=0.941 setup_slack_ns=0.006809 hold_slack_ns=0.005314 timed_endpoints=53322 exceptions=20 excepted_endpoints=1560 max_delays_ns=12.823
    SIGNOFF PASS mrx_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

Its figures replaced the first try's in ``runs/signoff.csv``.

Workload power at TT read 150.0 mW in the first try and 182.4 mW in the
second, on the same databases and configuration (run 029: 180.0 mW); why
the figure moves between runs has not been traced.

==================================== ==========================================
Check                                Result
==================================== ==========================================
Top sign-off setup at SS             +6.8 ps (u_chan_store.write_debug[0]_reg
                                     into a channel macro's wd_in[72])
Top sign-off hold                    +5.3 ps FF (u_combiner low[0] into
                                     coef_lane[62]_reg), +13.8 ps TT, +17.7 ps
                                     SS
Top IR drop                          1.27 % VDD, 1.13 % VSS (estimate)
Top slew, func                       worst 298.2 ps at SS (_073898_/C)
Flat timing                          setup +6.8 ps SS (func), hold +5.3 ps FF
                                     (func and shift); every endpoint
                                     constrained
Clock report                         pass: clk_core skew at the top 78.9 ps
                                     at SS (limit 80), across levels 64.7
                                     ps; trunk 181.0 ps, spread 5.7 ps;
                                     clk_core insertion 573.7 ps; clock slew
                                     at TT 51.3 ps (limit 60)
Scan shift, 32 chains                pass, 20,603 scan flops
Final checks                         pass, utilization 53.6 %, lane channels
                                     2.14 to 2.18 um, SLVT 8 of 93,078 cells
Four-state reset on both netlists    pass, 86 signals
Idle power at TT                     pass, 4.46 % (2.874 against 64.521 mW)
==================================== ==========================================

The clock report's figures are within their limits by less than run
029's: clk_core skew at the top 78.9 ps against 51.6 ps there, and clock
slew at TT 51.3 ps against 38.6 ps. The region means of chan (532.5 ps)
and pilot (534.7 ps) stand above the others (507.9 to 525.0 ps), and the
latest register is u_chan_store.estimate[75]_reg at 573.7 ps. The cause
has not been traced.
