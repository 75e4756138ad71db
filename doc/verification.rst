=================================
Loksa-MRX verification plan
=================================

1 Testbench
===========

The top-level testbench ``mrx_tb`` drives ``mrx_top`` at its ports only and
checks it against the interface and design specifications and against the
words of the bit-accurate model in ``tests/cases``. It is written from the
specifications alone. The files are listed below.

====================== ==========================================================
File                   Contents
====================== ==========================================================
tb/mrx_tb.sv           ports, clocks, case files, LLR monitor, comparison, status
                       polling, configuration and link steps
tb/mrx_tb_lane.svh     lane clocks and lane word drivers
tb/mrx_tb_ahb.svh      AHB-Lite master and per-cycle response checks
tb/mrx_tb_runs.svh     the runs, selected by ``+test``
tb/bench.mk            ``make bench`` builds with Verilator and runs every run
====================== ==========================================================

``make bench`` builds the testbench into ``build/bench`` and prints the last
line of each run. Each run takes ``+test=NAME``, ``+seed=N`` and
``+period_ns``, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog
ends a run that outlasts its own limit of simulated time.

1.1 Clocks and resets
---------------------

``clk_core`` runs at ``+period_ns`` (0.941 ns), ``clk_fab`` at 4 ns, and each
lane clock at exactly twice the core period with a phase drawn from the seed.
Lane edges keep at least 40 ps from core edges, so the core cycle in which a
lane word is written is defined. Edges are placed at absolute times, so mean
periods are exact at the 1 ps time step. All resets are asserted at time zero
with the clocks running and released one domain at a time, the fabric reset
last and synchronously to ``clk_fab``. No output is judged before the resets
have acted, so the same runs serve netlists started from random states.

1.2 Lane drivers
----------------

Each lane sends a program of segments of its case file. A word with bit 48
set is preceded by at least FRAME_GAP lane cycles with ``lane<j>_valid`` low;
other words follow back to back unless a run asks for gaps. The gaps a run
can ask for are:

- training bubbles of 1 to 4 lane cycles, and now and then FRAME_GAP - 1
  cycles, drawn from the word's position so that every lane makes the same
  gaps;
- a gap before every symbol of FRAME_GAP - 1 cycles;
- symbols started on a shared schedule, for lanes on clocks of their own
  frequency;
- a skew of one lane cycle on chosen lanes.

While valid is low the data pins carry random values. For the phase loop run
a lane can rotate its bins by a fixed angle, by an angle growing from bin to
bin, or by a step with gain on the pilot bins of one symbol.

1.3 AHB-Lite master
-------------------

The master runs lists of transfers back to back, with the address phase of
one transfer in the data phase of the one before. HREADY is the slave's own
HREADYOUT. Between transfers the bus carries IDLE with random select,
address, direction and data. Every register access must complete with OKAY
and no wait state, except a write to DBG_CTRL and the first transfer after a
fabric reset. A transfer held beyond 5,000 wait states ends the run.

1.4 Comparison
--------------

The LLR monitor keeps every word received on each stream since the last
link-up. After complete input the received words of each active stream must
end with the expected words, and at least 16 symbols must have been
received. Where a run takes the link down in the middle of the last frame,
the received words are aligned on the first 32 expected words and compared
where they overlap, over at least 8 symbols.

2 Checks in every run
=====================

The checks below are made in every run, in every cycle or at every status
poll. Status is polled every half microsecond while the lanes send.

=========================================================== ==============================
Check                                                       Specification
=========================================================== ==============================
llr<s>_valid is never unknown, never high on a silent       interface 1.4
stream, and the same on every active stream
No LLR valid before the first link-up, after LINK_EN is     interface 1.4, design 4.2
loaded as 0, or after a lane reset, core reset, overflow
or alignment error until the next link-up (40 core cycles
allowed for a lane reset, 16 for a core reset)
No LLR valid unless PASSES has risen since the link-up      design 4.3
(seen within 1 us)
COEF_VALID is clear after every link-up, and never set      design 4.3
while no pass has completed since the link-up
PASSES never falls outside a reset and never rises by more  interface 1.6, 1.8
than one between polls less than 5 us apart
CORE_RESET only in a core reset; DBG_BUSY never in a poll   interface 1.6
LINK_UP as the run expects it at each point                 design 4.1
Unused bits of STATUS and PASSES read zero                  interface 1.6
Every register reads its reset value after reset, an        interface 1.5, 1.6
unmapped address reads zero, and ID is read in the first
cycle after the fabric reset
Every configuration write reads back                        interface 1.6, 1.7
While rst_fab_n is low HREADYOUT is high and HRESP OKAY     interface 1.5
from its first edge on; an ERROR response takes two
cycles
=========================================================== ==============================

3 Runs
======

The runs are listed below. Every run starts in idle and brings the link up
from idle. Runs other than ``workload``, ``modulations`` and ``twobytwo``
cut the first frame of a case by setting FRAME_LEN, so that the first engine
pass (about 49,000 core cycles) ends before the header of the last frame,
and keep the expected words of the last frame. ``twobytwo`` cuts its first
frame to the length of its last, since the 2x2 pass takes about 27 symbols.

=================== ========================================================= ============= ======================
Run                 Traffic and checks                                        Findings      Specification
=================== ========================================================= ============= ======================
workload            Case ``workload`` as generated, back to back, lanes at    R2, R3        interface 1.2 to 1.4,
                    exactly half the core clock. All four streams bit-exact                 design 2, 4.3, 5
                    over the last 64 symbols. ``FIGURE llr_gbps`` over the
                    longest unbroken run of bins with all four streams
                    valid, at least 34.0. EVENTS zero, PASSES at least 1
                    with ENGINE_BUSY for the pass of the last training.
modulations         Case ``modulations`` as generated: every modulation and   S4            interface 1.3, 1.6,
                    the scales 0, 1, 8 and 15 on every stream, bit-exact                    design 5.8
                    over the last 8 frames. EVENTS exactly HDR_ERR of
                    stream 1 for the bad header; W1C of single bits.
twobytwo            Case ``twobytwo`` in 2x2 mode, streams 0 and 1 bit-exact  R2            design 4.3, 7,
                    over 64 symbols, streams 2 and 3 never valid, no                        interface 3.3
                    OVERFLOW from the unread lanes 2 and 3. Two PASS_REQ
                    writes during the pass of the last training give
                    exactly one more pass (PASSES 3 after the traffic),
                    PASS_REQ reads zero.
lane_fabric_reset   Three lanes reset alone during training, each with an     R1, R2, R3,   design 4.1, 4.4, 6.3,
                    access in the first fabric cycle after the release,       R4, R5, R6,   interface 1.5, 1.7,
                    LANE_RESET of that lane only, LINK_UP low, relink. A 2x2  S2, S3, S5    3.2, 3.3
                    link with N_TRAIN 4 until its streams are valid: 16
                    sampled bins of the channel store, read over the debug
                    port, change only in H[0..1][0..1], to the bench's own
                    estimates. Then 4x4 through a link-up with no LLR before
                    the new pass. Lanes run free up to 300 ppm from half the
                    core clock with 1.5 lane cycles of guard per symbol: no
                    OVERFLOW, a PASS_REQ under traffic, two fabric resets
                    after update counts of both parities (CTRL and debug
                    writes held during the reset not taken, a write of CTRL
                    in the first cycle after it takes effect, the other
                    registers at their reset values, status restored,
                    streams bit-exact throughout, FRAME_LEN sent as its
                    reset value not applied). The fourth lane is reset
                    while the streams are valid. The link returns after
                    LINK_EN 0 then 1.
core_reset          Core reset in the data symbols of a frame and again       R1, R2, R4,   design 4.1, 4.3, 5.5,
                    while the streams are valid, after update counts of both  R5, R9        6.3, interface 1.5,
                    parities. In reset: CORE_RESET set, STATUS bits 0 to 2                  1.7, 1.8, 3.2
                    and PASSES zero, the configuration registers kept, a
                    debug access ends with ERROR within 4 wait states and
                    leaves DBG_DATA. A debug read in the first fabric cycle
                    after the release; a channel store row unchanged across
                    the reset. The configuration sent again brings the link
                    up with no write. After the first reset lanes 1 to 3
                    miss a frame that lane 0 catches and the sequencer must
                    drop it. Random training bubbles and lane skews; the
                    bins on both sides of each bubble are read back from the
                    channel store against the bench's estimates; streams
                    bit-exact up to the second reset.
overflow            Every writable field and read-only register against its   R3, R5, S1,   interface 1.5, 1.6,
                    mask; debug writes and reads of all 16 macros in idle,    S2            2.3, 3.3, design 5.7
                    MACRO beyond the count reaching macro 0. One lane 6 %
                    fast with no gaps: OVERFLOW of that lane only, sticky,
                    LINK_UP low. Debug access in idle after the overflow.
                    Link-up in the middle of a frame whose symbols are
                    FRAME_GAP - 1 cycles apart: link up at the next frame,
                    no ALIGN_ERR, then ALIGN_ERR for a frame cut short. A
                    fabric reset in the wait states of a debug write ends
                    the transfer at once and leaves the old or the new
                    word. In idle, 24 bins get channel words of random
                    scale, nearly equal columns, a nearly zero row or zeros
                    over the debug port, a pass is requested with a random
                    SIGMA2 below 256, and every coefficient read back equals
                    the bench's own inversion.
phase_loop          LOOP_EN set from the first data symbol of the last frame  R8, S6        design 2.3, 5.2, 5.3,
                    with KP_SHIFT 0; PILOT and FRAME written while the link                 5.6, interface 1.7,
                    is up must not apply. The first data symbol is exact. A                 2.2
                    pilot step with gain on one lane measures the loop
                    latency (section 4). Hard decisions match the expected
                    signs, with a bound on the mean LLR distance, before any
                    step, after a 45 degree step of every bin and after a
                    frequency offset of 4 degrees per symbol.
=================== ========================================================= ============= ======================

Findings R7 and R10 are covered by the clock report and the synthesis cell
counts, not by the testbench.

4 Phase loop latency
====================

The ports do not show the phasor, so the latency is measured from the LLRs.
With LOOP_EN set and KI_SHIFT 15, the bench rotates the pilot bins of the
ninth data symbol of one lane by 90 degrees and scales them. The data bins
are not rotated, so every bin before the update still matches its
expected word within the noise of the running loop, and every bin after it
is derotated by the false correction of about 70 degrees and differs
greatly. The gain is chosen from the case's training and pilot words, which
the bench evaluates as the pilot stage does (design 5.5 and 5.6), and the
lane with the largest correction is chosen. Its clock phase is set last of
the four lanes, so its word completes each joint pop, and every lane leaves
a gap of 6 lane cycles before the word that holds the last pilot bin, so
that word meets an empty FIFO.

For each of the 96 bins after the last pilot bin the bench sums the absolute
LLR differences from the expected word over the four streams. The first
corrected bin is the split of those bins into a near part and a far part
(threshold 40) with the fewest bins on the wrong side; at most 2 may be. Its
derotator cycle is its LLR cycle less 18 (design 2.2). The latency is counted
from the core cycle in which the lane edge that writes the last pilot word
falls to that derotator cycle, and the run fails above 24 cycles.

The measured latency is given below.

================ ========== ===============================================
Seed             Latency    First corrected bin after the last pilot bin
================ ========== ===============================================
7                23         15th
17               22         15th
18, 19, 34, 38   23         15th
================ ========== ===============================================

The figure depends on the phase of the lane clock against the core clock,
which moves the write across the first synchroniser stage. It is 1 to 2
cycles above the planned 21, and within the limit of 24.

The measurement has these limits. It assumes that bins are popped in
consecutive cycles around the update, which holds here because the words
after the gap arrive back to back; a pop bubble at that point would add its
length to the figure. It sees the update only through a bin whose LLRs
change, so it gives the first bin derotated with the new phasor, not the
cycle in which the phasor register was written. It needs a correction large
enough to move the LLRs of the next bins well beyond the noise of the loop,
which the step with gain gives for the case's channel; the run fails if no
lane gives at least 40 degrees.

5 Results
=========

The results of ``make bench`` on the RTL are given below. Times are
wall-clock seconds of one run on one thread, with the build excluded; they
vary by up to 30 % with machine load.

=================== ======= ============== ======== ===================================
Run                 Result  Simulated (us) Time (s) Figures
=================== ======= ============== ======== ===================================
workload            pass    131            7.8      llr_gbps 34.006
modulations         pass    130            6.1
twobytwo            pass    66             2.0
lane_fabric_reset   pass    97             5.3
core_reset          pass    72             2.9
overflow            pass    69             1.5
phase_loop          pass    83             6.1      loop_latency_cycles 23
=================== ======= ============== ======== ===================================

The runs take 31 to 35 s in all, and 36 to 39 s as the sign-off bench check
measures them. The design simulates at about 20,000 core cycles per second
with every lane running, so each run that checks words after a link-up
spends about 2.5 s on the first engine pass. The first pass of ``workload``
was seen 50.2 us after the start of its traffic. The shortened first frame
of 104 symbols leaves about three symbols of margin over that pass, and must
grow if the pass does.

In ``phase_loop`` the mean LLR distance per bin is 4.4 before any step, 8.2
after the phase step and 3.2 on the frequency offset, against bounds of 8,
12 and 8. The last frame is cut after 60 data symbols. No strong LLR sign differs in any of the three windows.

The sign-off mutant check (``signoff run signoff/mrx_top.toml --only
bench,mutants``) caught 27 of 30 over all modules on the RTL of run 003.
After the timing changes of run 004 the draw moved, and it catches 24 of 30
over all modules (the bar is 26) and passes the control-logic bar. Eleven
drawn mutants were set aside by the tool's rule for RAM idle pins, unused
reads and scan mode, and redrawn. The survivors of the latest draw are
listed below; each is a known weakness of the runs, not yet answered by a
better test, and the miss stands in the pending list.

===================================================== ==================================================
Survivor                                              Why no run sees it
===================================================== ==================================================
Two Booth digit controls of lane 0's pilot stage      The pilot error reaches the ports only through the
(a negative digit inverted, a positive digit stuck)   loop, which the phase_loop run checks within a
                                                      margin, and the margin holds with these changes.
The load of the expected pilot value inverted         As above.
One bit of the phasor table near the negative peak    The phases reached with LOOP_EN set meet these
(lane 3), one digit of the cosine in lane 0's         entries rarely or not at all, and LLRs with the
derotator                                             loop on can only be compared within a margin.
A constant bit of a carry-save stage of the engine    None of the random channels reached it.
The reset value of one synchroniser stage in a FIFO   It lasts two cycles after a reset, while the lane
                                                      is not linked.
The copy of FRAME_GAP into clk_lane on the rising     The copy is taken at every other time as well, and
edge of cfg_link inverted                             cfg_frame_gap does not change while cfg_link is
                                                      high.
A Gram valid held high after its clear                No output shows it.
The channel store gate enable stuck open              No output shows it; it costs only power.
===================================================== ==================================================

A test that would answer the pilot survivors reads back the channel row
over the debug port, applies a known phase step without noise, predicts the
phase error of section 5.6 and the loop update of section 5.3, and compares
the LLRs after the update bit for bit. It is not written yet.

6 Loose checks
==============

The points below are settled by the specifications, but the runs check
them only in part.

- CFG_BUSY and DBG_BUSY: the bench waits for CFG_BUSY to read zero after
  each configuration write and checks that DBG_BUSY reads zero whenever it
  polls. A single AHB master cannot read STATUS while its own debug access
  holds the bus.
- LANE_RESET is set only by the loss of a live link. EVENTS is cleared after
  the power-up reset and after each core reset, and checked exactly only
  where a single cause is known.
- The link goes down within 40 core cycles of a lane reset or an overflow.
  The bench allows 40 core cycles from the lane reset, 64 from the moment
  OVERFLOW is read, and 16 from a core reset.
- Every case uses SIGMA2 64, KP_SHIFT 3 and KI_SHIFT 8, and static channels,
  so words are compared only for those. The engine check of ``overflow``
  covers other channels and SIGMA2 values directly.
