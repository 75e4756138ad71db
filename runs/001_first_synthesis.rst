======================================
Run 001: first synthesis cell counts
======================================

Both levels were synthesized with ``make synth`` (Yosys, ASAP7 RVT cells at
SS, hierarchy kept for the counts, flops mapped to DFFHQN before scan) at
INV_MACS = 1. The counts below are from ``build/<level>/reports/1_synth_units.rpt``
and are synthesis counts, before scan substitution, taps and repair.

The per-unit counts against the plan are given below.

======================== ====== ======== ===========================================
Unit                     Level  Cells    Plan
======================== ====== ======== ===========================================
mrx_column_mult          lane    8,917   15,000
mrx_lane_fifo            lane    4,374    2,000
mrx_derotator, mrx_nco   lane    3,906    6,000
mrx_phase_loop           lane      390    1,000
lane registers           lane      408
**mrx_lane**             lane   17,995   24,000
mrx_inv_engine           top    44,440    8,000
mrx_demap                top     9,238    3,000 with the combiner
mrx_combiner             top     2,599
mrx_pilot_det (x4)       top     7,308    3,000
mrx_chan_store           top     4,960    2,500
mrx_coef_store           top     3,185    1,500
mrx_cfg_sync             top     1,794    1,500 with the registers
mrx_ctrl_regs            top     1,510
mrx_bin_seq              top     1,171    1,000
top registers and gates  top     1,117
**mrx_top**              top    77,326   20,000
**Design (4 lanes)**            149,306  116,000
======================== ====== ======== ===========================================

INV_MACS = 1 gives the total nearest 116,000; INV_MACS = 2 takes the engine
to about 69,700 cells. The design is 29% above the planned total, and the
gap is almost all in the top level.

The engine holds one element update per cycle, which takes six 24 x 24
products, and two bins in flight, each with a 4 x 8 matrix of 48-bit
entries in flops. A 24 x 24 product is about 2,250 cells in this flow, and
every stored bit costs a QN flop and an inverter, so the plan's 8,000 cells
could not hold a pass near 48 us. One matrix copy would save about 9,600
cells and a half-rate datapath about 7,000, each at the cost of roughly
doubling the pass time. The pass takes 49,240 core cycles (46.3 us) in a
simulation of the engine alone with immediate handshakes, which is not a
committed test; the testbench's cases only show that the first pass ends
within their first frame. Neither was taken: the plan
fixes the pass time, and no function is cut to reach a size.

The demapper and the pilot stages are also larger than planned, because the
ten-stage LLR pipeline carries 36 to 40 bits per stream per stage and each
pilot stage multiplies 14 x 14 bits. The lane is 25% below its estimate.

The corrected planned sizes are therefore 18,000 cells per lane and 77,000
for the top. The top level's size check (at most 1.5 times the
specification's 40,000 cells) fails on this netlist, and stays open with
this figure.
