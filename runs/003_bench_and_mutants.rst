=====================================
Run 003: testbench and mutant check
=====================================

``signoff run signoff/mrx_top.toml --only bench,mutants`` ran the seven
testbench runs on the RTL and then the mutant check, on 8 cores.

All seven runs print BENCH PASS (15 of 15 items), in 67 s of wall time
together on a loaded machine. The workload run gives ``FIGURE llr_gbps
34.006`` against the goal of 34.0, and the phase-loop run gives a loop
latency of 23 cycles against the limit of 24.

The first attempt failed before any mutant was drawn::

    error run: with no mutant on, run test=overflow,seed=6 of mrx_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL overflow: 1 mismatches,
    after: MISMATCH at 3560.623 ns (core cycle 3784): during the fabric
    reset HREADYOUT is 0 and HRESP 0

The testbench drives rst_fab_n at a clk_fab edge, so the slave can take the
reset one edge after the testbench's own counter does, and the check then
read the slave's last pre-reset cycle. The check now starts at the third
edge of the reset. With that change the mutant check passes both bars in
500 s; eleven mutants were set aside by the tool's rule for RAM idle pins,
unused reads and scan mode, and seven survived. They are listed in the
verification plan as known weaknesses.

After the timing changes of run 004 the same bench passes again and the
loop latency reads 24 cycles, because the sequencer now registers the lane
status at its boundary.
