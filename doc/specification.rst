=====================================
Loksa-MRX design specification
=====================================

1 Design
========

Loksa-MRX is the 4x4 line-of-sight MIMO equalizer and soft demapper of an
E-band backhaul modem, built in the ASAP7 kit. It takes one frequency bin per
core cycle from each of four receive antennas, removes each antenna's phase
drift, applies a per-bin 4x4 MMSE matrix and demaps four streams of QPSK to
256-QAM into 5-bit LLRs. The core clock is 1.0625 GHz (941 ps), so one bin
per cycle on four streams of 8 bits gives 34 Gb/s at 256-QAM.

The design has two levels. The lane partition ``mrx_lane`` is hardened once
and placed four times (``u_lane0`` to ``u_lane3``, one per antenna). The top
level ``mrx_top`` holds the 16 SRAMs and the shared units. Ports and
registers are given in the interface specification.

The units and their levels are listed below.

======================== ======================= ===== =====================================================
Unit                     Module                  Level Function
======================== ======================= ===== =====================================================
Lane FIFO                mrx_lane_fifo           lane  16 x 49-bit asynchronous FIFO, one bin per pop
NCO                      mrx_nco                 lane  24-bit phase and frequency, sine and cosine table
Derotator                mrx_derotator           lane  complex multiply by the conjugate phasor
Phase loop               mrx_phase_loop          lane  second-order loop filter
Column multiply          mrx_column_mult         lane  four complex products W[i][j] y_j
Bin sequencer            mrx_bin_seq             top   joint pop, link states, bin, symbol and frame counts
Coefficient store        mrx_coef_store          top   10 x 256x64 SRAM, bank arbitration, write buffers
Channel store            mrx_chan_store          top   6 x 256x128 SRAM, training estimate, write buffers
Inversion engine         mrx_inv_engine          top   regularized MMSE coefficients, INV_MACS datapaths
Pilot phase detector     mrx_pilot_det           top   one pilot stage per lane in the lane channel
Combiner                 mrx_combiner            top   four-input complex sums per stream
Demapper                 mrx_demap               top   header decode, max-log LLRs with per-stream scale
Control registers        mrx_ctrl_regs           top   AHB-Lite slave, registers, debug access
Configuration transfer   mrx_cfg_sync            top   four-phase handshakes between clk_fab and clk_core
======================== ======================= ===== =====================================================

SRAMs, clock gates, synchronisers and reset synchronisers sit behind the
wrappers ``mrx_sram_256x64``, ``mrx_sram_256x128``, ``mrx_clock_gate``,
``mrx_sync`` and ``mrx_reset_sync``.

2 Data flow
===========

2.1 Bin path
------------

The sequencer pops bin k from every active lane FIFO in one cycle, only when
every active lane holds it. Each lane derotates the bin by its NCO phasor
and multiplies it by its coefficient column W[0..3][j], which the sequencer
reads from the coefficient store in the cycle after the pop. Each lane
returns four complex partial sums, the combiner adds the contributions of the
active lanes for each stream, and the demapper scales and demaps them. Every
bin of a data symbol is output, pilot bins included, because the consumer
shares the pilot map. Training symbols give no output.

2.2 Pipeline
------------

The pipeline is counted from cycle 0, in which the pop is high at the lane's
fifo_pop pin. Each step below is fixed, so a bin's LLRs leave exactly 20
cycles after its pop.

====================================================== ==========
Step                                                   Cycles
====================================================== ==========
Pop register in the lane                               0
FIFO read and half-word select                         1
Derotator multiply, sum, rounding, output register     2 to 5
Boundary to the top, pilot stage and training input    6
Coefficient word at the lane pin                       5
Column multiply, sum, rounding, output register        6 to 9
Boundary to the top                                    10
Combiner, demapper, LLR output register                11 to 19
LLR at the top's output pins                           20
====================================================== ==========

2.3 Phase loop
--------------

The loop must close in 24 core cycles, counted from the write of the lane
word that holds the last pilot bin of a symbol, with that FIFO otherwise
empty and all lanes in step, to the first cycle in which the derotator
multiplies by the updated phasor. The FIFO is written straight from
lane_data, the expected pilot is formed from the channel row while the bin
is in the lane, and each lane's pilot stage sits in the lane channel beside
its lane. The budget is given below.

========================================================== ===== ===========
Step                                                       Level Cycles
========================================================== ===== ===========
FIFO write to synchronised write pointer on clk_core       lane  3
Level register, boundary register, joint pop register      both  3
FIFO read and half-word select (second bin of a word: 2)   lane  1 (2)
Derotator multiply, rounding, output register              lane  4
Lane output to the pilot stage                             both  1
Pilot product, error, accumulation, output register        top   4
Pilot stage to the lane input register                     both  1
Loop filter, NCO update, table, phasor register            lane  5
Total                                                            22 (23)
========================================================== ===== ===========

The bin at which a new phasor takes effect depends on the clock phases and
on pop stalls, so it is free. A bit-exact comparison with LOOP_EN set
holds only where the stimulus fixes both: lanes at exactly half the core
clock, words of a symbol back to back and no stalls, as in the last frame
of the testbench's modulations run. Other runs with the loop on are checked
against the transmitted data.

3 Memories
==========

Both stores are split into two banks by the bin's least significant bit and
addressed by bin >> 1, so in continuous streaming each bank is read every
other cycle and free in between. SRAM contents are not cleared by any reset.
A macro's read data is valid only in the cycle after a read; in any other
cycle it is undefined and must not be used.

The bank layout is given below.

=============== ======================= =========== =================================================
Store           Macros                  Word        Layout of one bin
=============== ======================= =========== =================================================
Coefficient     10 x fakeram_256x64     320 bits    W[i][j] in bits 80j + 20i + 19 : 80j + 20i;
                                                    macro 5 * bank + m holds bits 64m + 63 : 64m
Channel         6 x fakeram_256x128     384 bits    H[j][i] in bits 24(4j + i) + 23 : 24(4j + i);
                                                    macro 3 * bank + m holds bits 128m + 127 : 128m
=============== ======================= =========== =================================================

The stream read of the coefficient store always wins. The engine writes a
bin's whole set in one cycle to all five macros of its bank. Until the bank
is free the set waits in the engine's output register, which serves as the
one-entry write buffer, so a stream read sees the old or the new set of that
bin, never a mix. The channel store serves the training read-modify-write
first, then pilot reads, then engine reads, then AHB debug access. A training
write-back takes the cycle right after its read. Bins of one bank pop at
least two cycles apart, so the read and the write of one bin fill the gap
between two reads of that bank, and a training write never meets another
read. The channel store therefore needs no write buffer, and a pop bubble
only leaves a bank idle. The interface specification, section 3,
gives every other meeting.

4 Control
=========

4.1 Link states
---------------

The sequencer has the states DOWN, ACQUIRE and RUN. A core reset gives
DOWN. A configuration load that changes LINK_EN from 0 to 1 in DOWN starts a
link-up: the sequencer samples MODE_2X2 and the frame and pilot fields, clears
COEF_VALID, resets every NCO and raises cfg_link to each active lane (lanes 0
and 1 in 2x2 mode, all four otherwise), and enters ACQUIRE.

In ACQUIRE the sequencer pops nothing until every active lane shows
fifo_start with a bin available, then enters RUN at bin 0 of symbol 0 of a
frame. While one active lane is empty and another holds more than 16 bins,
the fuller lane caught an earlier frame than the empty one. The sequencer
then drops that lane's cfg_link for 32 core cycles, in which its FIFO
flushes one word a cycle (interface specification, section 2.3), and the
lane then waits for the next frame gap, as the empty lane does.

In RUN the sequencer pops all active lanes in every cycle in which each holds
a bin, counting bins 0 to 511, symbols 0 to FRAME_LEN - 1 and frames. It
drives fifo_frame with each pop of bin 0 of symbol 0.

The link goes down (state DOWN) when LINK_EN is loaded as 0, when an active
lane pulses sts_overflow or sts_align_err, or when an active lane's
sts_lane_reset is high, within 40 core cycles of the overflow or the lane
reset. The matching EVENTS bit is set only by a loss of a live link (ACQUIRE
or RUN); a lane reset while the link is down sets nothing. When several
causes arrive before the link is down, the first sets its bit; whether the
others do is free. sts_lane_reset is also high when a lane's write side
takes a core reset, until about 14 cycles after the core reset ends. A core
reset starts the 32-cycle drain of section 4.2, in which every lane FIFO
empties (section 6.3), and no link-up starts before the drain ends, so a
link never sees it. After a loss the link stays down until LINK_EN is
loaded as 0 and then as 1.

4.2 Link-down and idle
----------------------

At link-down the sequencer clears every valid and request register it owns
in the same cycle: pops, store requests, pilot and training requests and the
output metadata. Store reads already issued finish within three cycles, and
the bins already in the lanes, the combiner and the demapper drain, so the
LLR valids fall within ten cycles. Bins popped in the last ten cycles up to
the link-down are not output; every earlier bin is. The regional gates stay
open for 32 more core cycles, so that the zeros reach every region and the
LLR ports, and then close. A pass in progress completes first, and a debug
access opens its store's gate for its duration. A lane reset opens its
lane's gate as section 6.3 gives. Every regional gate is open while the core
domain is in reset and for four cycles after its release, because the units
take the reset two or three registers after the synchroniser, on their
gated clocks. The sequencer leaves reset with the drain running, and the
drain keeps the gates open.

Idle is the link-down state with no pass, no debug access and no lane reset
in progress. Every regional gate and every clk_lane gate is then closed; the
trunk, the always-on branch and the fabric domain run.

4.3 Engine passes and coefficient valid
---------------------------------------

A pass computes the coefficients of all 512 bins from the channel store, in
bin order, and writes each bin's set into the coefficient store. A pass is
queued:

- at the end of every training sequence (after the last training write of
  the frame has reached the channel store);
- at link-up when N_TRAIN is zero;
- by PASS_REQ.

A request during a pass queues one more pass. The engine does not read the
channel store from the pop of a frame's first training bin until the last
training write of that frame; a pass that reaches such a symbol waits. It
does read in the gap before a frame's first training bin is popped, however
long the lanes stay silent, since the store then holds the last complete
training sequence.

COEF_VALID is cleared by a core reset and at every link-up. With N_TRAIN
above zero it is set when a pass completes that started after the first
training sequence of the link. With N_TRAIN zero it is set when the pass
queued at link-up completes. The 4x4 or 2x2 setting used by a pass is the
one sampled at the last link-up, or 4x4 when no link-up has followed the
core reset.

4.4 Training
------------

Columns that no training symbol writes (N_TRAIN below n) keep their
previous contents. In training symbol k the channel store replaces column k
of every bin:
H[j][k] for j = 0..3 becomes the estimate of section 5.5 from lane j's
derotated bin, by read-modify-write of the bin's 384-bit word. The other
columns are kept. In 2x2 mode only lanes 0 and 1 are written, and training
symbols 2 and 3, if any, write nothing.

5 Arithmetic
============

5.1 Conventions
---------------

Every operation below is on integers. ``x >> s`` is an arithmetic shift
right, that is, floor(x / 2^s). ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` for s
of 1 or more, and x for s of 0. ``sat(x, w)`` limits x to the range of a w-bit
signed value, -2^(w-1) to 2^(w-1) - 1. A complex value has integer parts I
and Q. ``conj`` negates Q. Complex products are formed as (a.I b.I - a.Q
b.Q, a.I b.Q + a.Q b.I) without intermediate rounding.

The scales are chosen so that a transmitted symbol of unit amplitude through
a channel of unit gain reads as given below.

================================== =========== ================
Quantity                           Width       Unit amplitude
================================== =========== ================
Input bin x                        12 + 12     256
Derotated bin y                    14 + 14     512
Channel estimate H                 12 + 12     256
Coefficient W                      10 + 10     128
Partial sum                        16 + 16     512
Combined value z                   18 + 18     512
================================== =========== ================

5.2 NCO and derotator
---------------------

The phasor index is k = phase[23:14]. The table gives c(k) and s(k), the
nearest integers to 2047 cos(2 pi k / 1024) and 2047 sin(2 pi k / 1024). The
derotated bin is

    y.I = sat(rnd(x.I c + x.Q s, 10), 14)

    y.Q = sat(rnd(x.Q c - x.I s, 10), 14)

5.3 Phase loop
--------------

A taken phase error e (16 bits) is extended to 24 bits as g = e * 256. With
it the loop updates

    freq  = freq + (g >> KI_SHIFT)              (24 bits, wrapping)

    phase = phase + (g >> KP_SHIFT)             (24 bits, wrapping)

and at every pop phase = phase + freq. When both happen in one cycle, both
terms are added, and the pop adds the frequency word from before the
update.

At the unit amplitudes of section 5.1 (a pilot's y of magnitude 512 and g of
magnitude 256), a symbol with P pilots and a small phase error phi, in
radians, sends e = 32 P phi. Both steps of an update scale alike with P and
with the power of each antenna's row sum of H. The loop is stable when one
update's frequency step, taken over the 512 pops of the next symbol, turns
the phase no further than its proportional step:

    KI_SHIFT >= KP_SHIFT + 9

so KP_SHIFT may be 0 to 6. This is exact for symbols back to back whenever
the update lands in the next symbol, as it does for the reset pilot pattern
(last pilot at bin 504, update 24 cycles later). Where the last pilot comes
before bin 488, so that the update lands in its own symbol, KI_SHIFT =
KP_SHIFT + 8 is also stable. The bound was found as the spectral radius of
the loop's linear map over one symbol (model/loop_stability.py), for 4 to
126 pilots at unit power and for 32 pilots at row-sum powers of 1/16 to 16
times the unit. Far stronger loops overshoot: with 126 pilots and 16 times
the unit power, KP_SHIFT must also be 2 or more. The loop slows as the power
falls, so a weak row sum tracks a drift less well. The reset values,
KP_SHIFT 3 and KI_SHIFT 8, lie outside the stable range, and LOOP must be
written (KP_SHIFT 0 and KI_SHIFT 10 to 14, for example) before LOOP_EN is
set.

5.4 Column multiply and combiner
--------------------------------

Lane j forms for each stream i

    psum[i] = sat(rnd(W[i][j] y, 7), 16)       (each part)

The combiner adds the partial sums of the active lanes: z[i] = the sum over j
of psum_j[i], 18 bits, without saturation.

5.5 Training estimate
---------------------

The estimate from lane j's derotated training bin y is

    H[j][k] = sat(rnd(y, 1), 12)                (each part)

5.6 Pilot error
---------------

For a pilot bin, the expected value at antenna j is g_j = the sum over the
active streams i of H[j][i] (14 bits, exact). The pilot stage forms

    e = y.Q g.I - y.I g.Q

and sums e over the pilot bins of the symbol (36 bits, exact). At the last
pilot bin of the symbol it sends sat(acc >> 12, 16) on perr_data with
perr_valid, and clears the sum. Pilot stages of inactive lanes send nothing.

5.7 Inversion engine
--------------------

For each bin the engine solves W = (H^H H + sigma^2 I)^-1 H^H for the n
active antennas and streams (n = 4, or 2 in 2x2 mode). Entries with i or j of
n or more are written as zero.

Gram matrix. For a, b < n, exactly,

    G[a][b] = the sum over j < n of conj(H[j][a]) H[j][b]

The diagonal's real part gets SIGMA2 added. The augmented matrix M has n rows
and 2n columns of complex 24-bit entries:

    M[a][b]     = sat(G[a][b] >> 4, 24)         for b < n

    M[a][n + j] = conj(H[j][a]) * 16            for j < n

Elimination. For k = 0 to n - 1 in turn, with M as left by step k - 1:

    p = max(M[k][k].I, 1),   e = floor(log2 p)

and for every row i other than k, and every column c above k,

    t = p * M[i][c] - M[i][k] * M[k][c]         (exact, complex)

    M[i][c] = sat(rnd(t, e), 24)                (each part)

Column k of row i then becomes zero and is not used again. In every row i
below k the diagonal entry is one of these columns. In every row i above k
it is not, so it is scaled alike to keep the row consistent:

    M[i][i] = sat(rnd(p * M[i][i], e), 24)      (i < k, each part)

because M[k][i] is already zero. Row k is not changed in step k.

Coefficients. For each row i, with d = max(M[i][i].I, 1) and e = floor(log2
d), the mantissa is m = d >> (e - 15) for e of 15 or more, and d * 2^(15 - e)
otherwise, so that 2^15 <= m < 2^16. The reciprocal is r = floor(2^30 / m).
Then for j < n

    W[i][j] = sat(rnd(M[i][n + j] * r, 8 + e), 10)    (each part)

5.8 Demapper
------------

The demapper works on z per stream, with q bits per dimension (1 for QPSK, 2
for 16-QAM, 3 for 64-QAM, 4 for 256-QAM) and the level spacing a given below.
Bits 0 to q - 1 come from z.I and bits q to 2q - 1 from z.Q, the most
significant bit first.

=========== ===== ======
Modulation  q     a
=========== ===== ======
QPSK        1     362
16-QAM      2     162
64-QAM      3     79
256-QAM     4     39
=========== ===== ======

For one part v of z, with L = 2^q, the raw LLRs are::

    l0 = v,   l1 = (L / 2) a - |l0|,   l2 = (L / 4) a - |l1|,   l3 = (L / 8) a - |l2|

and only l0 to l(q-1) are used. Each is scaled by the stream's LLR_SCALE S
as

    LLR = min(max(rnd(l S, 9 - q), -15), 15)

and sent as a 5-bit value. A positive LLR favours bit value 0. The header
bits of section 1.3 of the interface specification are taken as 1 where the
part of z is negative.

6 Clocks and resets
===================

6.1 Clocks
----------

The clocks are listed below. The SDC names are the port names.

========== ================== ============ ===========================================
Clock      Port               Frequency    Source and edge
========== ================== ============ ===========================================
Core       clk_core           1.0625 GHz   modem PLL, middle of the south edge
Lane j     clk_lane0..3       531.25 MHz   antenna j's converter, west edge beside lane j
Fabric     clk_fab            250 MHz      AHB-Lite, north edge
========== ================== ============ ===========================================

Inside a lane the clocks are clk_core and clk_lane. The core clock runs from
its root through a symmetric trunk around the SRAM field to ten regional
clock gates: one per lane, placed at the top beside the lane's clk_core pin,
and one each for the coefficient store, channel store, engine, pilot
detector, combiner and demapper, and sequencer. An always-on branch leaves
the trunk at a gate site and is balanced to the region trees. It clocks the
reset synchronisers, the lane reset watch of section 6.3 and the
configuration receiver. Each gate's enable is
launched by its own flop beside the gate, clocked from the gate's ungated
trunk leaf through a delay chain (section 6.2). The long hop from the
control logic to that flop has a full cycle. Every gate's test enable is
scan_en. Each lane gates clk_lane ahead of its FIFO write side. clk_fab is
not gated.

6.2 Clock trees
---------------

The core clock's trunk is a fixed structure that the flow builds before the
trees. A root buffer above the clk_core pin drives two riser buffers, which
stand midway up the west and east risers and mirror each other about the
root. The west riser runs in the lane channel and the east riser in the
central region. Each riser buffer drives two leaf buffers, midway between
the first and second and between the third and fourth lane row, and each
leaf feeds the two gate sites on either side of it, one per lane row. Every
site thus ends an equal path of three buffers and the same length of wire,
and the layout mirrors about the root, so the sites see equal trunk delay
and the same supply drop along both branches.

The lane gates take the west sites beside their lane's clk_core pin. The
six region gates and the driver of the always-on branch fill the empty east
sites first and then the site nearest to the middle of their registers,
with at most two cells to a site and three to a leaf, so that every leaf
drives wire to both its sites and carries nearly the same load. Every gate
is the same cell and drives one driver buffer beside it, so each gate
output carries the same load. The region tree, or for a lane the lane's pin,
hangs on that driver.

The trunk's length and stage count follow from the distance to the farthest
site. From the clk_core pin, every site lies 264 um of wire away: 58 um to
the riser, 109 um up it, 60 um to the leaf and 37 um to the site. The
platform's estimate for M7 is 12.5 ohm/um and 0.15 fF/um, so the 166 um run
from the root to a riser has an RC product of 52 ps, 26 ps as distributed
delay, against 47 ps for M5 over the same run at 19.3 ohm/um. The trunk nets
are therefore held to M6 and M7, at twice the spacing, and the trees' inner
nets take the same layers. The kit allows no double width on these layers.
At SS an RVT BUFx16f takes 40 to 57 ps per stage with these loads, and
three RVT stages, the gate and the wire added up to 234 to 246 ps at the
gate outputs in the placement estimate, over the 220 ps budget. The trunk,
gate and driver cells are therefore LVT, which brings the estimate to 183 to
193 ps with a spread of 9.8 ps. These figures are placement estimates on the
placement of run 011; the run records give the routed figures.

The enable flops do not sit on the always-on branch, which would span the
die to reach them. Each takes its clock from its gate's leaf, which shares
the whole trunk with the registers behind the gate, through a chain of
delay cells beside the gate that brings it up to the mean latency of the
region trees, within the level's skew. The chain is built from buffers of
the trees' own flavour, so that it tracks the trees over the corners, and
it is built a pass at a time from the delay that each cell measured, so
that no enable flop ends later than the mean. The always-on branch then clocks
the reset synchroniser and the configuration receiver alone.

The region trees, the always-on tree and clk_fab are built by the tree
builder from the driver outputs. The SRAMs' clock pins are then joined to the
leaf net of the nearest register of their region, because the tree builder
would give them a macro subtree of their own that is clocked well before the
registers beside them. The tree buffers are LVT like the trunk. Each tree
whose mean insertion falls short of the latest gets delay buffers between
its driver and its tree, as many as fit in the shortfall at the delay that
its buffers measured, in three rounds, so that every region ends within
half a buffer of the latest and the latest does not move. A lane counts
with its own insertion, which the lane's slow view records. The leaves of
the region trees are balanced again on the global routes, which moves them
later than the lanes (run 015: about 50 ps), so on the routed database each
lane's clk_core pin takes delay buffers ahead of it until the lane's
registers are within half a buffer of the mean of the top's registers
(run 016: three BUFx2 a lane).

6.3 Resets
----------

Each clock domain has its own asynchronous reset input, synchronised in its
own domain by a two-stage mrx_reset_sync. Every other register uses the
synchronised reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The core reset is synchronised once at the top, and
reaches every top unit and each lane's core_rst_n through registers of equal
depth. Every regional gate is open while the core domain is in reset and
for four core cycles after (section 4.2), and while a lane is in reset its
clk_lane gate is open.

A lane FIFO's read side learns of its write side's reset and release only
on the lane's gated clk_core. The top therefore watches each rst_lane<j>_n
through a two-stage synchroniser on the ungated clk_core and holds lane j's
regional gate open while it is low and for 40 core cycles after its release.
It also holds the gate open while the lane's sts_lane_reset is high. The
write side leaves reset six lane cycles after the release, and the read side
sees it two core cycles later, so the read side takes both the reset and the
release even while the link is down or the lane is outside the link. When
clk_lane stops before the write side has left reset, the gate stays open
until the clock runs again and the release has been seen. In idle no lane
reset is in progress, so the hold adds nothing to the idle power.

The FIFO's two pointers take only the write side's reset, which reaches the
read side through its synchroniser, so they restart together or not at all.
A core reset that the write side does not take, because clk_lane is stopped
or has no edge while core_rst_n is low, leaves both pointers in place. The
read side's flush with cfg_link low then empties the FIFO within 20 core
cycles (interface specification, section 2.3), inside the drain that
follows the reset.

A reset of one domain alone has the effects below.

========== =========================================================================
Reset      Effect
========== =========================================================================
Core       Core registers return to reset values, every lane FIFO empties, and the
           link is down. The fabric registers keep their values. The fabric side
           sees the core reset through CORE_RESET and sends the whole
           configuration again.
           SRAM contents stay, but COEF_VALID is clear until a pass completes as
           section 4.3 gives.
Lane j     Lane j's FIFO empties and the link goes down on every stream, with
           LANE_RESET set for lane j. The other lanes are unharmed and the link
           returns at the next link-up. While the link is down, or for a lane
           outside the link, the FIFO empties and nothing is set.
Fabric     Registers return to their reset values. The core keeps its last
           configuration until the next transfer. During the reset ahb_hreadyout is
           high and no transfer is taken.
========== =========================================================================

No port accepts a transfer while the logic behind it is in reset. Lane words
are dropped while either side of that lane's FIFO is in reset.

6.4 Crossings
-------------

The clock-domain crossings and their schemes are listed below. Every
synchroniser has two stages.

======================================================== ================
Crossing                                                 Scheme
======================================================== ================
FIFO Gray write pointer into clk_core, read pointer      synchroniser
into clk_lane, each moving one step a cycle at most
FIFO data words, qualified by the write pointer          qualified
Each FIFO side's reset into the other side's clock       synchroniser
cfg_link into clk_lane                                   synchroniser
cfg_frame_gap into clk_lane, copied on cfg_link          qualified
Overflow event into clk_core, as a toggle                synchroniser
Configuration request and acknowledge                    synchroniser
Held configuration bus                                   qualified
Status request and acknowledge, held status bus          synchroniser,
                                                         qualified
Debug request and acknowledge, held debug bus            synchroniser,
                                                         qualified
Core reset into clk_fab                                  synchroniser
Lane resets into clk_core, for the lane gates            synchroniser
Raw resets                                               reset
======================================================== ================

7 Modes and scan
================

There are two timing modes. ``func`` holds test_mode and scan_en at 0 and
covers 4x4, 2x2 and idle, which are register settings. ``shift`` holds both
at 1 and runs every clock at 100 MHz. In 2x2 mode the gates of lanes 2 and 3
close, the combiner leaves out those lanes' partial sums, the engine computes
2x2 coefficients from H[0..1][0..1], and streams 2 and 3 are silent.

Scan chains stay within one clock domain and one level, with at most 1,000
flops each. A lane has four chains, three on clk_core and one on clk_lane.
The top brings every chain, its own and the lanes', to its scan_in and
scan_out ports. No chain ends on a synchroniser's first stage.

8 Floorplan
===========

8.1 Lane partition
------------------

The lane is sized from its scan netlist: 2,580 um2 of cells at 58%
utilization give a core of 4,449 um2, laid out at the plan's 78:53 shape and
rounded to whole rows as 81.648 x 55.080 um. With margins of 0.864 to
1.08 um for the rails and pins the die is 83.400 x 57.240 um (run 012). The
FIFO write decode of run 012 took the netlist below a row boundary of this
derivation, and the lane lost one row against its first outline of
83.400 x 57.780 um. The antenna group (clk_lane, rst_lane_n,
lane_data, lane_valid) is on the west edge and every other pin on the east
edge, with each clock pin in the middle of its edge. Signal pins are on M4,
along the tracks that leave the edge, because a via under an M5 pin at the
die's edge reaches outside the die and the router found no access to such a
pin. Signals route on M1 to M5, the supply straps run on M4 and M5, and the
M5 straps are the supply pins.

8.2 Top level
-------------

The top follows the data flow from west to east. Its sizes are derived as
follows.

================================== ================================================ ============
Quantity                           Derivation                                       Value (um)
================================== ================================================ ============
Core height                        four lanes of 57.24 with 2.16 channels           237.60
Coefficient column height          trunk channel 20, five macros of 42 with 1.08    234.32
                                   gaps
Channel store column               both banks against the north edge, 1.08 apart    169.08
Demapper corner                    below the channel store, less a 2 um halo, and   64.52
                                   the span of the LLR ports
Free area                          (11,599 um2 of cells x 1.02 + 15,449 um2 of      52,462 um2
                                   SRAM) / 0.52
Core width                         lane width 83.4 + free area / core height,       304.560
                                   in steps of 0.432
Lane channel                       lane gates, pilot stages, boundary registers     20.0
Coefficient banks and channel      two macros of 16.72 facing a 20 um channel       53.44
Channel store                      three columns of 16.72 with 8 um channels        66.16
East strip                         LLR output registers                             12.0
Central region                     what remains                                     69.56
Die                                core with 2.16 margins on every side             308.880 x
                                                                                    241.920
================================== ================================================ ============

Lanes L0 to L3 stack on the west edge from south to north, 2.16 um apart.
Coefficient bank 0 is mirrored with its pins east, bank 1 faces it with its
pins west, and macro s of each bank sits beside the lanes that take its
bits. The channel store columns lie east of the central region with their
pins west. Both banks stand against the north edge, bank 0 below bank 1,
which leaves the south-east corner free below them. The combiner sits in
the lane channel beside the lanes whose partial sums it adds, its sums run
east along the south of the central region, and the demapper fills the
south-east corner, with the LLR ports on the east edge beside it (from 4.16
to 68.68 um). The demapper is therefore one block at the end of the bin
path, at its ports. With both banks stacked from the south and the LLR ports
in the middle of the east edge (run 011), the demapper lay in two clusters
around the channel store, more than 150 um apart. A corridor between the
banks at mid-height was tried first and left the demapper south of the
engine, which filled the corridor (run 013). The trunk
channel runs under the SRAM field from clk_core at the middle of the south
edge. Lane ports are on the west edge beside their lane, AHB on the north
and the test ports on the south.

The top routes signals on M1 to M7. M8 and M9 carry only power.


8.3 Power grid
--------------

The top is fed from a flip-chip bump array. Bumps stand in ten columns
30 um apart, and every column carries one rail, VDD in the westmost column
and the rails alternating from there. Within a column the bumps are 60 um
apart, and odd columns are shifted north by 30 um, so that neighbouring bumps
are 42.4 um apart. Each rail has 20 bumps. A pad is round and 20 um across,
about half the pitch, which leaves 22.4 um between pads as fine-pitch copper
pillars need.
M9 runs vertically, so a pad can land only on straps of its own rail if the
whole column below it is of that rail. The stagger keeps the bump pitch at
42 um while columns of the same rail stay 60 um apart.

The supply current at the typical corner is 181 mW at 0.70 V, or 259 mA per
rail over 0.075 mm2 (3.5 A/mm2 on average). The SRAMs draw 108 mW of it, and
the coefficient banks about twice the average density. Each bump therefore
carries 13 mA on average. The grid is listed below, from the bumps down.

===== ========== ============ =============== ===========================================
Layer Direction  Width (um)   Pitch (um)      Purpose
===== ========== ============ =============== ===========================================
M9    vertical   2.0          4 at 5.4        under each bump column, one rail a column
M8    horizontal 2.0          6.48 a pair     current between bump columns
M7    vertical   0.288        10.8 a pair     M8 to M6, at most 5.4 um of M6 to any load
M6    horizontal 0.288        5.4 a pair      joins the lanes' M5 supply pins
M5    vertical   0.12         5.4 a pair      joins the SRAMs' M4 supply pins
M2    horizontal 0.018        0.54            cell rails
M1    horizontal 0.018        0.54            cell rails
===== ========== ============ =============== ===========================================

M8 and M9 carry only power, so their straps are 2 um wide, which is the
widest that the PDK allows. Between two columns of one rail the current
crosses at most 30 um of M8. With 31% of the area on each rail, the M8
sheet is 1.3 ohm/sq for one rail, and the drop across it is at most
J x R x L^2 / 8 = 3.5 A/mm2 x 1.3 ohm x (60 um)^2 / 8, or 2 mV. M7 is a
routing layer, so its straps are kept narrow. With their wide-metal spacing
they take 8.3% of its tracks, against 6.5% before. They stand every
10.8 um for each rail, so that no SRAM lies more than 5.4 um of M6 away from
an M7 strap. The V6 and V8 arrays use cut pitches of 0.078 and 0.114 um to
meet the via spacing rules.

The static drop below was computed outside sign-off, with its resistances
and the instance power of its power run on the final top of run 011
(181.4 mW, SRAM power as the limits give it), on that database with its
grid replaced and fed at the bump pads. Each pad is given as points
on the M9 straps under it, every 2 um along the chord that the round pad
covers on each strap. The figures are estimates, because
the SRAM power rests on typical-only views.

===================================================== ============ ============
Grid and supply points                                VDD drop (%) VSS drop (%)
===================================================== ============ ============
Run 011 grid, one point a strap every 43.2 um  3.99         3.05
This grid, 20 um bump pads                            1.13         1.08
===================================================== ============ ============

The largest VDD drop lies in the east strip beside the channel store, the
point furthest from a VDD column. The largest VSS drop lies in coefficient
bank 1, where the SRAM current flows from M4 through M5 and M6 to the
nearest M7 strap.

9 Budgets
=========

The timing targets are SS (0.63 V, 100 C) for setup and FF for hold, with 5%
OCV, and 10% on the SRAMs, whose views are typical only. Figures that rest
on those views are estimates.

=============== =========== ================== ================= ==========================
Clock           Period (ps) Setup uncert. (ps) Hold uncert. (ps) Port budget (ps)
=============== =========== ================== ================= ==========================
clk_core        941         28                 8                 LLR outputs 470
clk_lane0..3    1,882       56                 8                 lane inputs 850
clk_fab         4,000       120                8                 AHB 2,000 each way
any, in shift   10,000      as in func         8                 scan 30% of the period
=============== =========== ================== ================= ==========================

Port budgets count from the mean clock arrival at the registers. Between a
lane and the top, a core-domain input of the lane arrives at 40% of the
period and a lane output must leave by 40%, so the top keeps 60% of the
cycle on each side. The clock insertion limit of 595 ps is split as at most
220 ps of trunk to every regional gate output, with all gates within 15 ps,
and the rest for the region trees. The static IR limit of 2.5% per rail is
split as 0.5% in the lane and 2.0% at the top, since the drops add. The
first split gave the lane 0.8%, and it was moved once the lane's routed drop
measured 0.16% (run 007), with the sum unchanged.

The size of each level is planned from the first synthesis (run 001), since
the first estimate counted about 0.1 um2 a cell and left out the inversion
engine's six 24-bit products a cycle and its two interleaved matrices in
flops. The limits allow each level twice its planned size. The outlines are
fixed at RTL freeze and held by the limits as die areas.

=============== ============== ============== ================== ==================
Level           Planned cells  Limit (cells)  Die (um)           Die area limit
=============== ============== ============== ================== ==================
``mrx_lane``    18,000         36,000         83.400 x 57.240    4,840 um2
``mrx_top``     80,000         160,000        308.880 x 241.920  75,200 um2
=============== ============== ============== ================== ==================
