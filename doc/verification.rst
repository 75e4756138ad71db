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
llr<s>_data is zero in every cycle in which llr<s>_valid    interface 1.4
is low, in a core reset as well
The Gray read pointer of each lane FIFO changes in at most  design 6.4, interface 2.3
one bit between two edges of the lane's core clock at
which the write side's reset, seen on clk_core, is
released, and so also through a core reset that the write
side does not take (``make bench`` only)
=========================================================== ==============================

The read pointer check is the bench's only look inside the design, at
``u_fifo.read_gray`` of each lane, with ``u_fifo.write_ready_core_n`` as its
reset, which is the pointer's own. The flush steps in a core reset are
therefore checked as well. A zero-delay simulation samples every bit of a
pointer jump in the same edge, so no port can show the fault that such a
jump causes in silicon. The sign-off command runs the bench on netlists
and at the ports alone, so the check is built only where ``INTERNAL_CHECKS``
is defined, which ``make bench`` does. In that build every run fails if the
check saw no core cycle of a lane out of reset, and ``core_reset_llr`` fails
if lane 0 made no flush step. A build without the check says so in each log.

3 Runs
======

The runs are listed below. Every run starts in idle and brings the link up
from idle. ``workload``, ``modulations`` and ``twobytwo`` send their cases
as generated, and ``link_header`` sends one training sequence and then only
the data symbols that it names. The other runs cut the first frame of a case
by setting FRAME_LEN, so that the first engine pass (about 49,000 core
cycles) ends before the header of the last frame, and keep the expected
words of the last frame. ``twobytwo`` cuts its first frame to the length of
its last, since the 2x2 pass takes about 27 symbols.

======================== ========================================================= ============= ======================
Run                      Traffic and checks                                        Findings      Specification
======================== ========================================================= ============= ======================
workload                 Case ``workload`` as generated, back to back, lanes at    R2, R3        interface 1.2 to 1.4,
                         exactly half the core clock. All four streams bit-exact                 design 2, 4.3, 5
                         over the last 64 symbols. ``FIGURE llr_gbps`` over the
                         longest unbroken run of bins with all four streams
                         valid, at least 34.0. EVENTS zero, PASSES at least 1
                         with ENGINE_BUSY for the pass of the last training.
modulations              Case ``modulations`` with N_TRAIN written as 7, which     S4, S6        interface 1.3, 1.6,
                         must be taken as 4: every modulation and the scales 0,                  1.7, design 5.2, 5.3,
                         1, 8 and 15 on every stream, bit-exact over the last 8                  5.6, 5.8
                         frames. EVENTS exactly HDR_ERR of stream 1 for the bad
                         header; W1C of single bits. Then one frame of case
                         ``loop`` on the same link with the phase loop on, every
                         LLR bit-exact (section 5).
twobytwo                 Case ``twobytwo`` in 2x2 mode, streams 0 and 1 bit-exact  R2            design 4.3, 5.7, 7,
                         over 64 symbols, streams 2 and 3 never valid, no                        interface 3.3
                         OVERFLOW from the unread lanes 2 and 3. Two PASS_REQ
                         writes during the pass of the last training give
                         exactly one more pass (PASSES 3 after the traffic),
                         PASS_REQ reads zero. Then the link goes down and the
                         engine check of ``overflow`` runs with n = 2: all 16
                         entries of each written channel word are drawn, and
                         every coefficient read back equals the bench's own 2x2
                         inversion, with W[i][j] zero for i or j of 2 or more.
lane_fabric_reset        Three lanes reset alone during training, each with an     R1, R2, R3,   design 4.1, 4.4, 6.3,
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
core_reset               Core reset in the data symbols of a frame, starting in    R1, R2, R4,   design 4.1, 4.3, 5.5,
                         the first wait state of a debug read, which must end      R5, R9        6.3, interface 1.5,
                         with ERROR and leave DBG_DATA; again while the streams                  1.7, 1.8, 3.2
                         are valid, after update counts of both parities. In
                         reset: CORE_RESET set, STATUS bits 0 to 2 and PASSES
                         zero, the configuration registers kept, a debug access
                         ends with ERROR within 4 wait states and leaves
                         DBG_DATA. A debug read in the first fabric cycle after
                         the release; a channel store row unchanged across the
                         reset. The configuration sent again brings the link up
                         with no write. After the first reset lanes 1 to 3 miss
                         a frame that lane 0 catches and the sequencer must drop
                         it. Random training bubbles and lane skews; the bins on
                         both sides of each bubble are read back from the
                         channel store against the bench's estimates; streams
                         bit-exact up to the second reset.
overflow                 Every writable field and read-only register against its   R3, R5, S1,   interface 1.5, 1.6,
                         mask; debug writes and reads of all 16 macros in idle,    S2            2.3, 3.3, design 5.7
                         two debug reads back to back, MACRO beyond the count
                         reaching macro 0. One lane 6 % fast with no gaps:
                         OVERFLOW of that lane only, sticky, LINK_UP low. Debug
                         access in idle after the overflow. Link-up in the
                         middle of a frame whose symbols are FRAME_GAP - 1
                         cycles apart: link up at the next frame, no ALIGN_ERR,
                         then ALIGN_ERR for a frame cut short. A fabric reset in
                         the wait states of a debug write ends the transfer at
                         once and leaves the old or the new word. In idle, 24
                         bins get channel words of random scale, nearly equal
                         columns, a nearly zero row or zeros over the debug
                         port, a pass is requested with a random SIGMA2 below
                         16, and every coefficient read back equals the bench's
                         own inversion.
phase_loop               LOOP_EN set from the first data symbol of the last frame  R8, S6        design 2.3, 5.2, 5.3,
                         with KP_SHIFT 0; PILOT and FRAME written while the link                 5.6, interface 1.7,
                         is up must not apply. The first data symbol is exact. A                 2.2
                         pilot step with gain on one lane measures the loop
                         latency (section 4). Hard decisions match the expected
                         signs, with a bound on the mean LLR distance, before any
                         step, after a 45 degree step of every bin and after a
                         frequency offset of 4 degrees per symbol.
link_header              One training sequence of case ``modulations`` fills the   R6, S4        interface 1.3, 1.6,
                         channel store, and a core reset ends the pass that it                   design 4.3, 5.8
                         queues. Two links follow with N_TRAIN 0, each of which
                         must queue a pass at its link-up, and the lanes send only
                         after COEF_VALID, so every header is decoded. The first
                         link takes two data symbols of frame 21, whose headers
                         are all good: all four streams bit-exact, EVENTS zero.
                         After LINK_EN 0 then 1 the second link takes two data
                         symbols of frame 20, where the header of stream 1 has a
                         wrong CHECK field: streams 0, 2 and 3 bit-exact, stream 1
                         demapped as QPSK (no LLR slot above those of QPSK in its
                         1,016 words after the header bins), EVENTS exactly
                         HDR_ERR of stream 1.
lane_reset_gate          Lane resets of 100 core cycles, longer than the 32-cycle  R1, R2, S3    design 4.1, 4.2, 6.3,
                         drain, on two lanes in acquire with idle lanes: each                    interface 2.3, 3.3
                         sets LANE_RESET, and LINK_EN 0 then 1 about 1,000 core
                         cycles after the release gives no event. LINK_EN 0
                         after 402 words of a frame, with lanes up to 3 cycles
                         apart, and a third lane reset for 50 to 100 core cycles
                         300 cycles later: no event, the link comes up at the
                         next frame and the streams are bit-exact. The fourth
                         lane reset while the streams are valid, then LINK_EN 0
                         then 1: no event, streams bit-exact after the next
                         pass. That lane, 2 or 3, reset again in a 2x2 session
                         with its pointers away from zero, then a 4x4 link-up:
                         LINK_UP and no event.
debug_gap                One frame of N_TRAIN training and two data symbols,       R5            interface 1.5, 3.2,
                         N_TRAIN 1 in 4x4 and 4 in 2x2, then no lane word for                    design 4.3
                         20,000 core cycles with the link up: a channel store
                         debug read completes within 200 wait states, and then
                         ENGINE_BUSY clears, PASSES counts one pass and
                         COEF_VALID is set. Lanes stopped in the middle of the
                         second training symbol with a pass requested: the debug
                         read completes within 200 wait states, and the pass
                         completes after LINK_EN 0.
core_reset_llr           A link-up while lane 0 is idle and lanes 1 to 3 send the  R2            interface 1.4, 1.8,
                         middle of a frame, so that lane 0 alone catches the                     design 4.1, 6.3, 6.4
                         next frame start and is re-hunted: the link comes up at
                         the frame after with no event. rst_core_n is then
                         asserted between two core edges while the streams are
                         valid and held for 20 to 200 core cycles: LLR data zero
                         in every cycle with valid low, streams bit-exact up to
                         the reset, STATUS and PASSES cleared, and the link
                         returns after the reset.
status_passes            A 2x2 link-up and link-down, then 24 passes requested                   interface 1.6, 1.8,
                         by PASS_REQ with the link down. From 1 us before each                   design 4.3
                         pass ends STATUS and PASSES are read back to back, and
                         once a STATUS read shows ENGINE_BUSY clear, the PASSES
                         read right after must count the pass. The requests are
                         placed in turn in six consecutive fabric cycles and in
                         the four quarters of the core cycle.
core_reset_lanes_stopped A training session and 223 words of a frame on a link     R1, R2        design 4.1, 4.2, 6.3,
                         with N_TRAIN 0 leave every FIFO write pointer at 31.                    interface 1.1, 1.7,
                         LINK_EN 0, then a core reset of 20 to 220 core cycles                   2.3
                         with every lane clock stopped, and again with the clocks
                         of lanes 2 and 3 stopped after a 2x2 session. Each time
                         CORE_RESET is seen and clears, EVENTS stays zero once the
                         clocks run again, and a 4x4 link-up with N_TRAIN 0 gives
                         two data symbols bit-exact on every stream.
core_reset_short         Twelve core resets, each low across exactly one clk_core  R1, R4        design 4.1, 6.3,
                         edge, in 4x4 traffic. Before each, the lanes are reset                  interface 1.7, 1.8,
                         with the link down and then send 32k + 31 words of a                    2.3
                         frame, which leaves every write pointer at 31. Even
                         resets fall in a pause of 14 lane cycles after those
                         words and odd ones up to 20 core cycles later, while the
                         words flow. CORE_RESET is seen, the configuration sent
                         again brings the link up and EVENTS stays zero. Every
                         fourth link-up waits for its pass and gives one data
                         symbol bit-exact.
core_reset_gate          A core reset low across one clk_core edge in idle, with   R4            design 4.2, 6.3,
                         every regional gate closed, 300 core cycles after the                   interface 1.7, 1.8
                         reset sequence, then a link-up with at least 13 data
                         symbols of the last frame bit-exact. Again in idle after
                         the pass of the last training has ended, then a link-up
                         with N_TRAIN 0 and two data symbols bit-exact. CORE_RESET
                         is seen after each reset, and EVENTS stays zero.
lane_clock_stop          clk_lane2 stopped one lane cycle after the release of a   R1            design 4.1, 6.3,
                         lane reset of 20 lane cycles and started again 3,000 core               interface 1.1, 2.3
                         cycles later, then a link-up with at least 13 data
                         symbols of the last frame bit-exact. Then a core reset of
                         20 to 220 core cycles in idle, the clock of a random lane
                         stopped two to four lane cycles after its release and
                         started again 3,000 core cycles later, and a link-up with
                         N_TRAIN 0 and two data symbols bit-exact. EVENTS stays
                         zero throughout.
core_reset_clock_window  Listed miss (section 6). Every lane clock is stopped in   R1            interface 1.1, 2.3
                         4x4 traffic with the link up, after 48 words at 1.6 core
                         periods a lane cycle have piled about ten words into
                         each FIFO, and a core reset of 20 to 220 core cycles
                         follows within four core cycles, with LINK_EN written as
                         0 during it. CORE_RESET is seen and clears, EVENTS stays
                         zero once the clocks run again, and a 4x4 link-up with
                         N_TRAIN 0 must give two data symbols bit-exact.
======================== ========================================================= ============= ======================

Findings R7 and R10 are covered by the clock report (section 11.3) and the
synthesis cell counts, not by the testbench.

The last five runs are in ``make bench`` and CI only. The top's sign-off
bench (``designs/mrx_top.json``) already lists the first twelve, the most
that the sign-off command allows, so these five are not run on the top's
netlists, by its mutants or in its sign-off coverage. The lane's sign-off
bench lists nine runs and ``core_reset_lanes_stopped``.

``core_reset_clock_window`` stops the lane clocks with the link up, which
the interface specification, section 1.1, does not allow, and it fails on
the present RTL. ``make bench`` runs it after the others as a listed miss
and fails if it ends in anything but BENCH FAIL.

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

The measured latency is given below. It comes from the ``make bench`` run of
section 6.

======= ====== ========== ================================================
Seed    Lane   Latency    First corrected bin after the last pilot bin
======= ====== ========== ================================================
7       3      24         15th
======= ====== ========== ================================================

The figure is at the limit of 24 and leaves no margin. The budget of the
design specification (section 2.3) is 22 cycles, or 23 for the second bin
of a word. The rest depends on the phase of the lane clock against the core
clock, which decides the core cycle in which the write crosses the first
synchroniser stage. Other seeds were measured only before the sequencer
registered the lane status at its boundary, so they are not given here.

``scripts/loop_latency.sh`` holds the figure to the limit. It reads the log
of the phase_loop run (``build/bench/phase_loop.log`` by default), and fails
when the run did not pass, when the log holds other than one latency figure
or when the figure is above 24. On the log of section 6 it prints ``PASS
loop_latency 24 cycles (at most 24)``. Its bad input,
``tests/cases/loop_latency_bad``, is a passing log with 25 cycles, and
``scripts/loop_latency.sh --self-test`` passes only when the check fails on
it. CI runs the self-test.

The measurement has these limits. It assumes that bins are popped in
consecutive cycles around the update, which holds here because the words
after the gap arrive back to back; a pop bubble at that point would add its
length to the figure. It sees the update only through a bin whose LLRs
change, so it gives the first bin derotated with the new phasor, not the
cycle in which the phasor register was written. It needs a correction large
enough to move the LLRs of the next bins well beyond the noise of the loop,
which the step with gain gives for the case's channel; the run fails if no
lane gives at least 40 degrees.

5 Phase loop against the model
==============================

The pilot stages, the loop filter, the NCO table and the derotator at any
phase other than zero reach the ports only through the LLRs of a link with
LOOP_EN set. The ``modulations`` run therefore ends with one frame of the
case ``loop``, whose LLRs are compared with the model's bit for bit. That
case has the channel and the training words of ``modulations``, so the
channel store and the coefficients of the link stay as they were. Its data
symbols are turned at each antenna by its own angle and rate (45, -35, 30
and -100 degrees, and 0, -10, 25 and -15 degrees per symbol), with KP_SHIFT
0 and KI_SHIFT 10. The loop then moves the phasor of lane 0 up to 43
degrees, that of lane 1 down to -132 degrees, and those of lanes 2 and 3
round the whole circle, with phase errors of up to 4,689. The LLRs of the
first symbols are poor, because the loop is still pulling in. Tracking is
checked by ``phase_loop`` and arithmetic by this frame.

The bench writes the LOOP register first and loads LOOP_EN in the second
training symbol of the frame, where no pilot falls, so the loop runs from the
first data symbol with both NCO words at zero. The run fails if LOOP_EN is
not loaded before the training ends. The lanes run at exactly half the core
clock, send the words of a symbol back to back and leave FRAME_GAP - 1 lane
cycles between symbols. Every bin of a symbol is then popped in consecutive
cycles, and each symbol's loop update, which the phase loop budget of the
design specification (section 2.3) places within 24 cycles of the last pilot
word, takes effect before the next symbol's first pop.

The design specification leaves free the bin at which a new phase takes
effect (section 2.3), and so which bins see the frequency advance of a pop.
The model needs one rule, and takes that within a run of consecutive pops
bin k of the run is derotated with the phase after max(0, k - 3) of the
run's advances, so a pop's advance reaches the bins popped from the fourth
cycle after it. The value 3 was found by simulation.
Cases generated with 2 and 4 give 90 and 103 differing words of 4,096 on
stream 0, and 3 gives none. The rule is ``PHASOR_LAG`` in the model, and the
case must be generated again if the lane's NCO pipeline changes.

The frame gives 4,096 words on each of the four streams. They are equal to
the model's for the seeds 2, 11, 12, 13 and 14, which place the lane clocks
at different phases. The check catches four mutants of the pilot stage, the
NCO table and the derotator that the runs missed before (section 6.2).

6 Results
=========

The results below come from one ``make bench`` at the commit that added
the 2x2 engine check to ``twobytwo``, on an otherwise idle machine. Times
are the wall-clock seconds that ``make bench`` prints for each run, with the
build excluded, and the CPU seconds that the simulator reports for the same
run. They vary with machine load.

======================== ======= ============== ======== ======== ===================================
Run                      Result  Simulated (us) Time (s) CPU (s)  Figures
======================== ======= ============== ======== ======== ===================================
workload                 pass    131            3.6      3.6      llr_gbps 34.006
modulations              pass    136            3.6      3.6
twobytwo                 pass    89             1.5      1.5
lane_fabric_reset        pass    97             3.7      3.7
core_reset               pass    72             3.0      3.0
overflow                 pass    69             0.9      0.9
phase_loop               pass    83             2.2      2.2      loop_latency_cycles 24
link_header              pass    100            2.6      2.5
lane_reset_gate          pass    171            4.1      4.1
debug_gap                pass    123            2.2      2.1
core_reset_llr           pass    67             2.1      2.0
status_passes            pass    352            6.3      6.3
core_reset_lanes_stopped pass    105            4.3      4.3
core_reset_short         pass    179            4.6      4.5
core_reset_gate          pass    150            3.3      3.3
lane_clock_stop          pass    115            2.8      2.8
core_reset_clock_window  fail    73             3.3      3.3      listed miss
======================== ======= ============== ======== ======== ===================================

In this ``make bench`` the twelve runs of the top's sign-off bench took
35.8 s of wall-clock time and 35.6 s of CPU time. The sign-off command asks
for all the runs of a bench together to stay under 40 s, because its
gate-level and mutant checks repeat them. Before the 2x2 engine check the
same twelve took 42.9 s on a machine that was laying out the top beside
them, and 37.5 s at commit 4efe2b6 in a clean clone under CI; the check
adds 23 us of simulated time to ``twobytwo``. With it, the top's function
sign-off step of CI in a clean clone at commit 9eccb49 measured 37.6 s
(``rtl_simulation_s``) for the twelve. The five runs that only
``make bench`` has add 18.3 s.

``core_reset_clock_window`` is a listed miss. The lanes stop with the link
up in the middle of a run of words, so each lane's valid stays high across
the stop, and the core reset follows. At the reset the FIFOs held about ten
words each, as a build with a probe of the pointers showed, and the read
sides flushed them in the drain. When the clocks start again, each write
side still sees cfg_link high through its synchroniser and stores the word
on its pins. The drain has ended and the lane's regional gate is closed, so
the read side neither sees that word nor flushes it. At the next link-up
the word lies at the head of every FIFO without a frame flag, and since no
lane is empty no re-hunt starts. The link stays in ACQUIRE until lanes
overflow, as the log shows.

::

    MISMATCH at 72707.006 ns (core cycle 77266): core reset with every lane clock stopped and words held, 4x4 link-up: STATUS bit 0 still 0 after 20000 ns
    MISMATCH at 72919.006 ns (core cycle 77491): core reset with every lane clock stopped and words held, 4x4 link-up: EVENTS: register 0x1c reads 0x0000000e, expected 0x00000000

The same happens after a link-down or a core reset whenever a lane clock
stops before its write side has seen cfg_link fall, about six lane cycles
after the link goes down. The interface specification, section 1.1,
therefore lets a lane clock stop only from eight lane cycles after the link
goes down or rst_core_n is asserted, and the run's stimulus lies outside
it. With valid held low for four core cycles before the stop, the same
sequence passes. On the RTL before the core reset repairs (commit 2878cdc)
every part of ``core_reset_lanes_stopped`` and this run fail.

The lane's whole sign-off run with ``--record`` in run 030 measured 32.2 s
(``rtl_simulation_s``) for the ten runs that its configuration lists: the
eight from before the RTL repairs, ``lane_reset_gate`` and
``core_reset_lanes_stopped``, the later runs that drive the lane's own
repaired logic. The release run of run 031 measured 46.9 s for the same ten
on a machine that was laying out the top beside it, over the 40 s that the
sign-off command asks for. The loop frame adds 6.5 us to
``modulations``. Each run that checks words after a link-up spends a large
share of its time on the first engine pass. The first pass of ``workload``
was seen 50.2 us after the start of its traffic. The shortened first frame
of 104 symbols leaves about three symbols of margin over that pass, and must
grow if the pass does.

``link_header`` failed on the RTL before the stream gates opened at
link_start. After LINK_EN 0 then 1, stream 1, whose first header has a wrong
CHECK field, was demapped with the modulation of the first link in all
1,016 words after the header bins, not as QPSK. The link-up marker left the
sequencer one cycle before the combiner's regional clock gate opened, so
the demapper never restored QPSK and scale 8. The sequencer's gate_stream
now includes link_start, and the run passes.

The lane's whole sign-off run (``signoff run signoff/mrx_lane.toml``) gives
SIGNOFF PASS (runs 030 and 031). Its gate-level check runs the ten runs on the lane's
synthesized and final netlists, each from three random starts and from all
ones, and every one passes.

In ``phase_loop`` the mean LLR distance per bin is 4.4 before any step, 8.2
after the phase step and 3.2 on the frequency offset, against bounds of 8,
12 and 8. The last frame is cut after 60 data symbols. No strong LLR sign
differs in any of the three windows.

6.1 Coverage
------------

Coverage is measured by the sign-off command. The lane is measured where it
stands in the top-level bench, as ``dut.u_lane0``. The figures are given
below. Those on seven runs were taken before ``link_header`` was added and
before the stream gates opened at link_start. The top has not been measured
since. The lane's were measured again on all ten runs by its whole sign-off
run of run 031, on the RTL of the core reset repairs.

========= =========== ======================= ======================= =============
Level     Runs        Lines                   Branches                Bar
========= =========== ======================= ======================= =============
mrx_top   seven       99.6 % (1881 of 1888)   99.4 % (656 of 660)     90 % of each
mrx_lane  seven       100 % (369 of 369)      100 % (60 of 60)        90 % of each
mrx_lane  eight       100 % (369 of 369)      100 % (60 of 60)        90 % of each
mrx_lane  nine        100 % (376 of 376)      100 % (62 of 62)        90 % of each
mrx_lane  ten         100 % (382 of 382)      100 % (66 of 66)        90 % of each
========= =========== ======================= ======================= =============

The commands are ``signoff run signoff/mrx_top.toml --only coverage -j 4``
and ``signoff run signoff/mrx_lane.toml --only coverage -j 4``. On the seven
runs they took 70 to 95 s at the top and 70 to 85 s in the lane, with 4
cores on the loaded machine. No code is excluded. The points that the seven
runs did not reach at the top are listed below.

=========================== ======================================================================
Point                       Why no run reaches it
=========================== ======================================================================
PILOT_SPACING below 4       No run loads it. It matters only for pilots, and the loop frame runs
taken as 4 (mrx_cfg_sync)   on the pilot settings of the ``modulations`` link.
QPSK and scale 8 restored   On that RTL the link-up marker reached the demapper before the
at a link-up (mrx_demap)    combiner's clock gate opened. ``link_header``, which needs the
                            restore, now passes.
default arm of the state    The state register is reset to IDLE and never takes the two codes
case (mrx_inv_divider)      that no state uses.
saturated phase error       The sum of a symbol's pilot errors reaches 2^27 only with pilot
(mrx_pilot_det)             values far above those of the case channels.
=========================== ======================================================================

6.2 Mutants
-----------

The top's sign-off mutant check (``signoff run signoff/mrx_top.toml --only
lock,design,bench,coverage,mutants -j 4``, 11 minutes in CI at commit
4efe2b6), on the twelve runs, catches 28 of 30 mutants over all modules (93
%, the bar is 85 %) and 16 of 20 in control logic (80 %, the bar is 70 %).
Twelve drawn mutants were set aside by the tool's rule for RAM idle pins,
unused reads and scan mode, and redrawn, and one was proved to change no
output. The line and branch coverage of the same check are 99.8 % (1,907 of
1,911) and 99.6 % (668 of 671). In earlier draws on the seven runs of the
time, five mutants that survived were later caught. The loop frame of
section 5 catches two Booth digit controls of lane 0's pilot stage, a bit of
the phasor table in lane 3 in the quadrants of negative sine or cosine, and
a cosine digit of lane 0's derotator. The engine check of ``overflow``, with
SIGMA2 below 16, catches a constant bit of a carry-save stage of the engine.
Its 2x2 form in ``twobytwo`` catches the zeroing of the coefficients outside
the 2x2 corner narrowed from ``j >= 2`` to ``j > 2`` (mrx_inv_engine.sv,
the condition of ``outside_g``), a fault that no run caught before: in a
bench build with that line changed, 42 of the 384 coefficients read back
differ and ``twobytwo`` fails. The four that the log prints are W[0][2] and
W[1][2], the only entries that the changed line reaches. No LLR can show
the fault: in 2x2 mode the combiner drops the partial sums of lanes 2 and 3
for streams 0 and 1, and streams 2 and 3 are silent. Only the debug read of
the coefficient store shows it.
The survivors are listed below.

===================================================== ==================================================
Survivor                                              Why no run sees it
===================================================== ==================================================
The reset value of bit 0 of the first stage of the    It shows for one lane cycle after the write side
read pointer synchroniser in lane 2's FIFO            leaves reset, while the write pointer is zero, so
                                                      the FIFO can never look full then.
The copy of FRAME_GAP into clk_lane on the rising     The copy is taken at every other time as well, and
edge of cfg_link inverted (lane 2)                    cfg_frame_gap does not change while cfg_link is
                                                      high.
A Gram valid held high after its clear                No output shows it.
The channel store gate enable stuck open              No output shows it; it costs only power.
The load of the expected pilot value inverted         The inverted load gives the new value one cycle
                                                      later, still before the pilot stage takes it in
                                                      cycle 6 of its bin. Pilots are at least four
                                                      bins apart, so it does not change before then.
Bit 4 of lane 3's gate hold count stuck at 0          The hold after a lane reset's release falls from
                                                      40 to 24 core cycles, still past the 16 or so
                                                      that the FIFO's write side takes to leave reset,
                                                      so the read side still sees the release.
===================================================== ==================================================

The top's whole sign-off run of run 032 (``--record``, on the RTL of the
core reset repairs and the same twelve runs) drew again: 28 of 30 caught
over all modules, one more proved equivalent and one set aside by the
rule above, and 16 of 20 in control logic; the run's second try drew
the same. Its six survivors are listed below as the command reports
them. The gate hold count bit, the read
pointer synchroniser's reset value and the channel store's gate enable are
survivors of the table above, drawn again; why no run sees the other
three has not been worked out yet.

======================================== ===============================================================
Module and line                          Mutant
======================================== ===============================================================
mrx_top.sv:322                           lane_hold_count[22] stuck at 0 (bit 4 of lane 3's count)
mrx_sync.sv:19                           u_lane2.u_fifo.u_read_pointer_sync.meta[0] stuck at 1 in reset
mrx_lane_fifo.sv:163                     ``link_lane && !link_seen`` inverted, in the logic of
                                         u_lane2.u_fifo.gap_length
mrx_inv_gram.sv:296                      product_valid's clear stuck at 1
mrx_top.sv:346                           ``gate_store | (dbg_valid & dbg_store)`` stuck at 1, in the
                                         logic of gate_enable_chan
mrx_chan_store.sv:396                    u_chan_store.pilot_ready inverted
======================================== ===============================================================

The lane's whole sign-off run draws its own mutants in the lane. On all
ten runs (runs 030 and 031) it catches 26 of 30 over all modules (86.7 %, the
bar is 85 %), with two more proved equivalent, and 18 of 20 in control logic
(90 %, the bar is 70 %), the same figures and the same six survivors as on
the nine runs of run 029 (the last one's line has moved with the RTL). Its survivors are listed below as the command reports them. Why no
run sees them has not been worked out yet.

======================================== ===============================================================
Module and line                          Mutant
======================================== ===============================================================
mrx_phase_loop.sv:23                     ``!rst_n || !perr_valid || !loop_en`` stuck at 0, in the logic
                                         of the frequency register
mrx_clock_gate.sv:12 (FIFO write gate)   test_enable stuck at 1 at the SE pin of the gate
mrx_column_mult.sv:37                    ``~window[2*i+1]`` stuck at 0, in the logic of w_real
mrx_lane_fifo.sv:72                      core_rst_lane_n stuck at 1 in the FIFO's reset request
mrx_lane_fifo.sv:321                     pop_taken stuck at 1 as the condition of the bin_data load
mrx_sync.sv:18                           first stage of the FIFO's core reset synchroniser stuck at 1
======================================== ===============================================================

7 Loose checks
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
- The cases other than ``loop`` use SIGMA2 64, KP_SHIFT 3 and KI_SHIFT 8 with
  LOOP_EN 0, and ``loop`` uses KP_SHIFT 0 and KI_SHIFT 10 with LOOP_EN 1, all
  on static channels, so words are compared only for those settings. The
  engine checks of ``overflow`` (4x4) and ``twobytwo`` (2x2) cover other
  channels and SIGMA2 values directly.
- PILOT_SPACING below 4 is not loaded by any run, so its clamp to 4 is not
  checked.
- ``link_header`` checks that stream 1 is demapped as QPSK after a bad first
  header by the LLR slots that its words use. The scale of 8 is not
  compared there.
- A status word with ENGINE_BUSY clear and the old PASSES count could exist
  only in the one core cycle between the two, and only when a status
  transfer samples that cycle. A status transfer takes six fabric cycles in
  simulation, so ``status_passes`` places its requests over six fabric
  cycles and four phases of the core clock. A window narrower than a quarter
  of a core cycle in phase could still fall between its 24 passes.
- The bound of 200 wait states on a debug access in ``debug_gap`` is the
  bench's own, as for the idle accesses of ``overflow``. The interface
  specification sets none.

8 Scan and layout checks
========================

Two scripts hold each level's database to the scan and layout targets of
the design specification (sections 7 and 8) that the sign-off command does
not measure. Each prints one PASS or FAIL line a check, with its figure, and
exits nonzero on any failure or on any step that cannot run.

The checks of this section and of sections 9 to 11, and the loop latency
check of section 4, also run in ``make signoff`` on the final databases of
both levels, after their whole sign-off runs.

8.1 Scan shift simulation
-------------------------

``scripts/scan_shift.py`` writes the level's netlist from its database with
OpenROAD and shifts a pattern through every chain in Verilator. The top's
netlist holds the lanes as black boxes, so the lane's netlist is written from
its own database and the lane chains are shifted through the top's ports.
Cell models are generated from the function statements of the kit's typical
Liberty files, and the SRAMs use the models in ``sim/``. The kit's own
Verilog models are not used, because their sequential primitives do not
build in Verilator.

The netlist is traced first, without simulation. From each scan_in bit the
trace follows buffers and inverters to the next SI pin, lane scan_in pin or
scan_out port, counts the scan flops and the inversions, and finds each
flop's clock port through buffers and clock gates. Every SDFH flop inverts,
since it has QN only, so a chain's output is inverted when its flops and
inverters add up to an odd number. The simulation then holds test_mode and
scan_en at 1 and the resets released, runs every clock in phase at 100 MHz,
and shifts 2,256 cycles of an independent pseudo-random pattern into each
chain from random initial flop states. Clock gates pass the clock because
scan_en is their test enable.

A chain passes when all of the following hold.

- The trace from scan_in bit b ends at scan_out bit b, with exactly one
  chain load at every step.
- Its flops share one clock port and one level.
- At the top, bit 4j + c crosses lane j (u_lane<j>) on its chain c, and
  bits 16 to 31 cross no lane.
- It holds 1 to 1,000 flops.
- Exactly one shift makes the response repeat the pattern, either true or
  inverted, over the last 256 cycles or more.
- That shift equals the traced flop count, and the polarity equals the
  traced inversion parity.

The level passes when every chain passes, every scan flop of the level
(lanes included at the top) lies on exactly one chain, and no flop lacks
scan.

8.2 Layout targets
------------------

``scripts/check_final.tcl`` reads a database or a DEF. Fill, taps and
decaps (spacer and well-tap cells in the kit's LEF) are left out of every
figure. The targets are given below.

================= ============================================================ ==============
Check             Measure                                                      Target
================= ============================================================ ==============
utilization       lane: standard cells over the core area                      58% +- 2
utilization       top: standard cells and SRAMs over the core area less the    52% +- 2
                  lane boxes and the channels between them
lane_channels     gap between vertically adjacent lane boxes, with no overlap  at most 12 um
slvt_share        SLVT cells (``_ASAP7_75t_SL``) over all counted cells        at most 25%
masters           every instance is a kit cell, an SRAM or a lane              none unknown
================= ============================================================ ==============

A channel is the region between two vertically adjacent lane boxes over the
x-span that they share. The top must hold exactly four lanes. The share of
each flavour (R, L and SL) is printed with the SLVT figure.

8.3 Bad inputs
--------------

Each check is seen to fail on a bad input. The cases are listed below.

======================== ============================================== ===================================
Case                     Contents                                       Expected result
======================== ============================================== ===================================
``scan_broken``          lane netlist of 13 flops, chain 2 cut open     chain 2 and scan_flops fail,
                         after its second flop                          chains 0, 1 and 3 pass
``final_bad``            top DEF with lanes 20 um apart and six SLVT    lane_channels and slvt_share fail,
                         cells of ten, with its own lane outline        utilization and masters pass
======================== ============================================== ===================================

8.4 Results
-----------

The results are given below. At the top the lane chains were shifted
through the lane's netlist written from its clock-tree database, and again
from its final database, with the same result.

======== =========== ============ ====== ===================================================
Level    Check       Database     Result Figures
======== =========== ============ ====== ===================================================
lane     scan shift  3_place,     pass   chains 0 to 2 on clk_core 431, 432 and 432 flops,
                     4_clock,            chain 3 on clk_lane 833, each measured equal to its
                     6_final             trace, 2,128 of 2,128 scan flops on one chain
lane     utilization 3_place      pass   56.6% (2,571 um2 of cells over a core of 4,541 um2)
lane     utilization 4_clock      pass   59.0% (2,678 um2)
lane     utilization 6_final      pass   59.0% (2,679 um2)
lane     slvt_share  6_final      pass   0% of 18,411 cells (18,364 R, 47 L)
top      scan shift  3_place      pass   16 lane chains as in the lane, clk_fab 331 flops,
                                         14 clk_core chains of 781 and one of 782,
                                         20,559 of 20,559 scan flops on one chain
top      lane        3_place      pass   2.17 um between each pair of lanes
         channels
top      utilization 3_place      pass   51.8% (11,830 um2 of cells and 15,449 um2 of SRAM
                                         over a core of 72,503 um2 less 19,275 um2 of lanes
                                         and 543 um2 of channels)
top      slvt_share  3_place      pass   0% of 81,300 cells (81,251 R, 49 L)
======== =========== ============ ====== ===================================================

The clock tree raises the lane's utilization by 2.4 points, so the lane
stands one point below the upper bound of 60%. The top's figures are from
placement, because its final database had not been built.

The checks are run as follows. ``check-scan`` takes the database of
SCAN_STAGE (3_place by default), and at the top shifts the lane chains
through the lane's final database. ``check-final`` takes FINAL_STAGE
(6_final by default). Each bad-input target passes only when its check
fails as the table of section 8.3 gives.

.. code-block:: sh

   make check-scan BLOCK=mrx_lane
   make check-scan BLOCK=mrx_top
   make check-final BLOCK=mrx_lane
   make check-final BLOCK=mrx_top FINAL_STAGE=3_place
   make check-scan-bad
   make check-final-bad

CI runs ``make check-scan BLOCK=mrx_lane``, ``make check-scan-bad`` and
``make check-final-bad``. On four threads a scan run takes about 1.5 minutes
on the lane and 10 minutes on the top, almost all of it in the Verilator
build. The shift itself takes under a second.

9 Four-state reset simulation
=============================

9.1 Testbench
-------------

``tb/reset_four_state_tb.sv`` runs ``mrx_top`` in Icarus Verilog 13 with
every register and memory starting unknown, which is the simulator's
default. No register is preset and no memory is loaded. Every clock runs at
its nominal period from time zero with a phase of its own (``clk_core``
941 ps, ``clk_lane0`` to ``clk_lane3`` 1,882 ps, ``clk_fab`` 4,000 ps). All
six resets are asserted at time zero and held for 16 fabric cycles. Lanes 0
and 1 are then released before the core, lanes 2 and 3 after it, and
``rst_fab_n`` last, one step after a ``clk_fab`` edge as HRESETn is. The lane
data, the AHB address, control and write data and ``scan_in`` are unknown
whenever nothing qualifies them, so no control output can depend on them.
``test_mode`` and ``scan_en`` are low.

The check window opens 64 core cycles and then 16 fabric cycles after the
last release, that of ``rst_fab_n``. The slowest effects of the resets fall
inside that time. They are two synchroniser stages, the two distribution
registers of the core reset (design specification, section 6.3), the FIFO
reset handshake of about 14 core cycles and the 32-cycle gate drain after a
core reset (design specification, sections 4.1 and 4.2), and the
configuration resend after a reset (interface specification, section 1.7).
The window lasts 512 core cycles, and ID and STATUS are then read over AHB
while the checks go on. Every watched signal is sampled at every rising edge
of ``clk_core`` and ``clk_fab``, from time zero on. Each signal is tested
alone with ``===`` or an XOR reduction, never with ``$isunknown``, which
Icarus 13 gets wrong on some known concatenations.

9.2 Checked signals
-------------------

The signals below are control signals. A consumer acts on their value in
every cycle, so an unknown value spreads into state. They must be 0 or 1 in
every sample of the window.

================================================ ==============================================
Signal                                           Reason
================================================ ==============================================
llr0_valid to llr3_valid                         valid-only ports (interface 1.4)
ahb_hreadyout, ahb_hresp                         AHB-Lite handshake (interface 1.5)
enable of each of the ten regional clock gates   an unknown enable gives an unknown clock
enable of each lane's write-side clock gate      as above, on clk_lane (interface 2.3)
fifo_level, fifo_start of each lane              the sequencer pops on them (interface 2.2)
derot_valid, psum_valid of each lane             qualify the lane's data outputs
sts_overflow, sts_align_err, sts_lane_reset      take the link down (design 4.1)
fifo_pop, perr_valid of each lane                enter lane state at every cycle
cfg_link, cfg_loop_en of each lane               gate the FIFO, the NCO and the loop
================================================ ==============================================

Data outputs are checked as follows. ``llr<s>_data`` must be zero while its
valid is low (interface specification, section 1.4). ``derot_data``,
``psum_data``, ``perr_data`` and ``fifo_frame`` may be unknown while their
valid or ``fifo_pop`` is low, and must be known while it is high. No lane
receives traffic here, so those four checks pass trivially. ``ahb_hrdata``
is checked in the data phase of the two reads, which must give the ID value
and a known STATUS. The configuration fields ``cfg_frame_gap``,
``cfg_kp_shift`` and ``cfg_ki_shift`` are held values that the lane takes
only on a rising ``cfg_link`` or a taken phase error, and ``scan_out`` is a
test output, so none of them is checked.

9.3 Running
-----------

``scripts/reset_four_state.sh`` builds and runs the testbench, prints every
checked signal with PASS or FAIL and the time of its last miss, and exits
non-zero on any miss in the window, a build error or a run that does not
finish. A miss is a sample that breaks the signal's rule. Icarus 13 cannot
elaborate the indexed part-selects of three-dimensional packed arrays in
``mrx_inv_datapath``, so that module alone is taken through Yosys
elaboration (processes only, no optimisation) and simulated from the Verilog
it writes. With ``--netlist TOP LANE`` the same testbench runs on netlists
of both levels with the kit's cell models. Those models carry unknown values
through their primitives, where an RTL ``if`` on an unknown condition takes
the else branch. The kit models RVT cells only, so each LVT and SLVT cell is
simulated through a wrapper of its RVT twin, which has the same function.

The bad input ``tests/cases/reset_x`` drives ``rst_lane2_n`` unknown where
the testbench would release it. ``scripts/reset_four_state.sh --self-test``
passes only when the check then fails and names ``sts_lane_reset`` and the
write-side gate enable of lane 2. The commands are given below.

::

    scripts/reset_four_state.sh
    scripts/reset_four_state.sh --self-test
    scripts/reset_four_state.sh --netlist build/mrx_top/1_synth.v build/mrx_lane/1_synth.v

CI runs the first two commands.

9.4 Results
-----------

The results are given below. The last miss is counted from time zero,
before the window as well as in it. No watched signal missed after
6.837 ns, so every one was known from the assertion of the resets on, more
than 57 ns before the first release.

================================================== ======= ====== ========== ========================
Design                                             Signals Result Last miss  Self-test (reset_x)
================================================== ======= ====== ========== ========================
RTL                                                86      pass   6.837 ns   2 signals fail, passes
Top and lane synthesized                           86      pass   6.837 ns   2 signals fail, passes
Top synthesized, lane routed                       86      pass   6.837 ns   2 signals fail, passes
Top with clock trees (before repair), lane routed  86      pass   6.837 ns   2 signals fail, passes
================================================== ======= ====== ========== ========================

With ``rst_lane2_n`` unknown, ``sts_lane_reset`` and the write-side gate
enable of lane 2 are unknown in all 671 samples of the window, and every
other signal stays known. A run takes about 6 s on the RTL and 70 s on the
netlists.

The run covers one order of reset release and one set of clock phases. It
shows neither timing nor metastability. On the RTL, an ``if`` or ``case`` on
an unknown condition takes a known branch, which the netlist runs cover in
part.

10 Idle power
=============

10.1 Method
-----------

The specification limits the standard-cell power of idle (link down, control
port alive) to 15% of the workload's at TT. ``scripts/idle_power.sh`` takes
a netlist or database of each level, runs the ``workload`` run of the
testbench on them, and measures both windows from that run with OpenSTA.

The testbench runs unchanged in Verilator on the netlists of both levels.
A wrapper module (``scripts/idle_power.sv``) finds the two windows from
signals of the netlist itself, and a main program (``scripts/idle_power.cpp``)
writes one SAIF file for each window while its flag is high. Every cell is
simulated from a model that ``scripts/idle_power.py`` writes from the TT
Liberty views of the RVT, LVT and SLVT flavours. The kit's own Verilog
models cover RVT only, and their flops change their outputs in the active
region, so a flop behind a clock gate can take its neighbour's new value in a
zero-delay run. With those models the ``workload`` run fails, on the lane
netlists with 21 mismatched words and on both netlists with no link-up.

The windows are defined as follows.

========= ===================================================================
Window    Definition
========= ===================================================================
Idle      Opens once every reset is released and the enables of the ten
          regional gates and the four lane write-side gates have been low
          for 64 core cycles. Closes when a lane gate or the engine gate
          opens, an LLR valid rises or a reset is asserted. Configuration
          loads and debug accesses open the sequencer or a store gate for a
          few cycles and belong to the window. At least 512 core cycles and
          one AHB transfer are required.
Workload  Opens after 512 core cycles with all four llr<s>_valid high, and
          lasts 4,096 core cycles, in every one of which all four must be
          high.
========= ===================================================================

Power is reported at TT from the RVT, LVT and SLVT TT NLDM views, with
``clk_core``, the lane clocks and ``clk_fab`` at their nominal periods and
the drivers and loads of the common constraints. Each SAIF file annotates
every cell pin that it names. A netlist without a clock tree is timed with
ideal clocks and a 20 ps slew, and one with a built tree with propagated
clocks. Parasitics come from SPEF files where they are given, and otherwise
only pin capacitance loads the nets. The fakeram views do not mark their
cells as macros, so the power of the 16 SRAM instances is taken out
instance by instance, and the figures below are standard cells only.

10.2 Results
------------

The figures below come from the ``workload`` run with seed 1 on the netlists
named. The run passed on the netlists in every case (``BENCH PASS``,
``llr_gbps`` 34.006). The idle window ran from 157.1 ns to 1,098.1 ns (999
core cycles, 36 AHB transfers, the sequencer gate open in 11 cycles for
configuration loads). The workload window ran from 50,290.8 ns to
54,145.1 ns (4,096 core cycles, all four streams valid in every one). The
routed lane is the lane's final database, with its own SPEF file read at
each of the four instances. The top with clock trees is the top's database
after its trunk, region trees and balancing, before timing repair. The
routed top is its final database after the ECO stages, with its own SPEF
file.

========================================= ========== =========== ========= ============= ======= ======
Netlists                                  Parasitics Clocks      Idle (mW) Workload (mW) Ratio   Result
========================================= ========== =========== ========= ============= ======= ======
Top and lane synthesized                  none       ideal       0.686     25.483        2.69%   pass
Top synthesized, lane routed              lane       ideal       0.978     42.903        2.28%   pass
Top with clock trees, lane routed         lane       propagated  1.643     56.928        2.89%   pass
Top and lane routed (run 010)             both       propagated  2.237     62.987        3.55%   pass
Top and lane routed (run 011)             both       propagated  2.241     63.008        3.56%   pass
========================================= ========== =========== ========= ============= ======= ======

The ratio stays far below the limit because idle stops every region that the
workload runs. What runs in idle is the top's trunk and always-on branch,
the always-on logic on ``clk_core``, the fabric domain, the lane reset and
link synchronisers and the ungated part of each lane's ``clk_lane`` tree.
Clock power in idle is 0.197 mW in the second row and 0.802 mW in the third,
where the top's trunk is in.

The figures leave out the following.

- In the first three rows, wire parasitics of the top and the top's timing
  repair after its clock trees.
- In the first two rows, the top's trunk, always-on branch and region
  trees. Their clocks are ideal with a 20 ps slew, and the lane trees are
  timed with the same ideal clocks.
- Tap, fill and decap cells, which have no Liberty view.
- The 16 SRAMs, whose views are typical only and whose power is taken out
  (2.085 mW in idle in every row, and 10.678 mW in the workload window with
  ideal clocks or 47.950 mW with propagated ones).
- Glitch power, since the simulation has zero delay.

The figure that counts is that of the final databases of both levels with
their SPEF files. At the figures of the third row, idle could grow by about
6.9 mW before it reached the limit.

10.3 Bad inputs
---------------

``scripts/idle_power.sh --self-test`` runs after the check on the same
output folder and passes only when the check fails on two bad inputs. The
first takes the workload window as the idle one. The second is
``tests/cases/idle_power_bad``, whose plusargs force the test enable of every
regional and lane write-side gate high in the gate-level run and end it
after the idle window. The gate enables still read idle, so the window is
found as usual, but every gated clock runs in it. Both fail, as the table
below shows.

========================================= ================= ========= ======= ======
Netlists                                  Bad input         Idle (mW) Ratio   Result
========================================= ================= ========= ======= ======
Top and lane synthesized                  workload as idle  25.483    100%    fail
Top and lane synthesized                  gates held open   4.102     16.1%   fail
Top synthesized, lane routed              workload as idle  42.903    100%    fail
Top synthesized, lane routed              gates held open   19.548    45.6%   fail
Top with clock trees, lane routed         workload as idle  56.928    100%    fail
Top with clock trees, lane routed         gates held open   47.458    83.4%   fail
========================================= ================= ========= ======= ======

10.4 Running
------------

The check is run as follows, with netlists (``.v``) or databases (``.odb``)
of the top and the lane, and SPEF files where they exist. It builds the
gate-level testbench in 10 to 15 minutes on four threads, runs it in about
3 minutes and measures power in about 3 minutes. It fails on a build error,
a run that does not pass, a window that is not found, a cell without a
Liberty view other than tap, fill and decap, activity that names fewer than
95% of the pins, and a ratio above 15%.

::

    scripts/idle_power.sh --out build/idle_power \
        --spef-top build/mrx_top/6_final.spef --spef-lane build/mrx_lane/6_final.spef \
        build/mrx_top/6_final.odb build/mrx_lane/6_final.odb
    scripts/idle_power.sh --self-test --out build/idle_power

11 Flat timing and clock report
===============================

The sign-off command times the top with each lane as its Liberty view, so
paths inside a lane and the lanes' share of clock insertion and skew are not
seen at the top. Two scripts of the project cover them on the final
netlists and parasitics of both levels: ``scripts/flat_timing.tcl`` and
``scripts/clock_report.tcl``.

11.1 Flat load
--------------

One OpenSTA session reads the kit's Liberty files of one corner and the
fakeram views, the lane's final netlist and the top's, and links
``mrx_top``, so that the lane module replaces the view in each of
``u_lane0`` to ``u_lane3``. The top's SPEF is read, then the lane's SPEF once
for each instance with ``read_spef -path``. The top's SDC of the mode is read
after the parasitics, with the clock tree marked as built, so every clock is
propagated with 5% OCV and the port delays count from the mean clock arrival.
The lane's own SDC is not read, because the top's clocks reach the lanes
through their clk_core and clk_lane pins. Its crossing section is applied at
each instance instead, with clk_lane renamed to that lane's clock, so the
FIFO crossings keep their bounds and their missing hold relation.

The load fails in any of the cases below.

- A cell other than a tap, fill or decap cell has no timing view, or a lane
  instance holds no cells.
- A SPEF can't be read.
- More than 10 loaded nets of the top, or of any one lane, have no
  parasitics. Floating outputs are not counted.
- A constraint pattern in the top's SDC or in a lane's crossings matches
  nothing, or a clock is not propagated.

The inputs default to ``build/mrx_top/6_final.v``, ``build/mrx_lane/6_final.v``
and the SPEF files beside them, which the flow writes from its own
extraction. ``TOP_NETLIST``, ``TOP_SPEF``, ``LANE_NETLIST`` and ``LANE_SPEF``
replace them, for example with the final netlist and corner SPEF of a whole
sign-off run. ``LANE_SPEF`` holds one file for every lane or four, one for
each instance in order.

11.2 Flat timing
----------------

Each session runs one mode and one corner: setup at SS and hold at FF, in
func and in shift. Paths are sorted into the categories below by where they
start and end. Input ports count as the top for a startpoint and output
ports for an endpoint.

================== ========================================== ============
Category           Startpoint and endpoint                    Must exist
================== ========================================== ============
lane_to_top        in any lane, at the top                    yes
top_to_lane        at the top, in any lane                    yes
inside_u_lane<j>   both in lane j, one line for each lane     yes
inside_top         both at the top                            yes
overall            any                                        yes
================== ========================================== ============

A session passes when every category has a constrained path and every
worst slack is at least 0, every register clock pin is reached by a clock
and no endpoint is unconstrained. It prints one line a category and writes
the summary, with the worst lane_to_top and top_to_lane paths in full, to
``build/flat_timing/MODE_CORNER.rpt``.

In shift, scan_en is held at 1, and it is also the test enable of every
clock gate. OpenSTA drops an ICG's unconditional CLK to GCLK arc when a
conditional arc on the same pins is true, and the kit's ICG cells carry
one with the condition ENA + !ENA SE, so with scan_en at 1 no rising edge
passes a gate and every register behind one is untimed. The session
therefore moves scan_en's case value from the port to its other loads
while the SDC is read, which leaves the gates' ENA and SE pins free, so
that each gate passes the clock as an open gate does. Sign-off's own shift
runs time these registers with a copy of the kit's library whose
conditions are removed.

.. code-block:: sh

   make flat-timing            # func and shift, SS and FF, four sessions
   make flat-timing-func-ss    # one session

11.3 Clock report
-----------------

The clock report walks every clock tree from its source port through
buffers, inverters and clock gates to the register and macro clock pins.
Latency is the late arrival of the active edge at a pin at SS, with the
SDC's derates and without uncertainty. Skew is the latest minus the earliest
latency over the register clock pins of one clock in one scope (the top, or
one lane). Across levels it is the larger of the latest lane register
against the earliest top register on clk_core, and the reverse. The report
checks the targets below. Each line prints PASS or FAIL with its figure, and
the report fails when any target fails or can't be measured.

================================= ============================================ ==========
Figure                            Measured over                                Limit (ps)
================================= ============================================ ==========
Built tree                        every register or macro behind at least one  none
                                  buffer from its clock port
Trunk insertion                   latest GCLK of the ten gates u_gate_*.u_icg  220
Gate spread                       GCLK of the ten gates, latest minus earliest 15
Insertion, each clock             latest register or macro clock pin           595
Skew within the top or a lane     register clock pins of one clock and scope   80
Skew across levels                clk_core registers of the lanes and the top  100
================================= ============================================ ==========

Three figures are reported without a limit of their own: the CLK and GCLK
arrival of every regional gate, the mean latency of the always-on branch
against the mean of the region trees, and the path skew of
``report_clock_skew`` for each clock. The path skew takes the worst pair of
registers with a path between them, with OCV and reconvergence credit, and
counts clock gate checks. It is given without the setup uncertainty that
the command adds.

The full report needs the flat load of section 11.1 (``DESIGN=flat``). On a
database or a DEF of one level the script reads the extracted SPEF beside
it, or else estimates parasitics from placement. A lane is then reported
alone, and the top fails, because its lanes are Liberty views there and
their registers can't be counted.

.. code-block:: sh

   make clock-report           # the lane's database, then the flat load
   DESIGN=build/mrx_top/4_clock.odb openroad -no_init -no_splash -exit scripts/clock_report.tcl

The hand-off clock report (``make handoff-clock-report``) runs the same
measurements on each level's final database with its SPEF, one session a
level and corner (SS, TT and FF), and joins them into
``doc/clock_report.txt``. It adds the latency at each gate's enable flop,
clock slew against sign-off's limit at TT, the lane registers counted with
the lane's own insertion from the lane's database, and the idle power
figure of section 10.

11.4 Bad inputs
---------------

Each script is seen to fail on a bad input by a target that passes only
when the script fails for the expected reason.

=================== ================================================= ==============================
Target              Input                                             Expected failures
=================== ================================================= ==============================
check-flat-bad      lane 2 reads a copy of the lane SPEF cut after    annotation of u_lane2 (lanes
                    200 nets; ``tests/cases/flat_bad`` runs clk_core  0, 1 and 3 pass), negative
                    at 700 ps                                         overall setup slack
check-flat-bad      shift at FF with ``flat_bad/mrx_top.fab_clock_    registers reached by no clock,
                    held.sdc`` (clk_fab held at 0), and shift at FF   unconstrained endpoints
                    with scan_en's case value left on the gates
check-clock-bad     ``tests/cases/clock_bad``: a small lane layout    no built tree on clk_lane,
                    whose clk_lane reaches its registers with no      skew of clk_core in the lane
                    buffer, and one clk_core register behind six
                    extra buffers
check-handoff-      ``tests/cases/clock_bad/handoff``: the hand-off   trunk, gate spread, clk_core
clock-bad           figures of run 011 and no idle power report,      insertion and skews, idle
                    then the same without the top's TT figures        power; then missing figures
=================== ================================================= ==============================

11.5 Results
------------

The top's routed database does not exist yet, so no run below is on the
final netlists of both levels. The figures on the lane's final database rest
on its extracted SPEF. The top's figures rest on placement estimates of its
clock-tree database, and are estimates.

The clock report of the lane's final database (``build/mrx_lane/6_final.odb``
and its SPEF) is given below.

================================= =========== ========== =======
Figure                            Measured    Limit      Result
================================= =========== ========== =======
clk_core insertion                193.0 ps    595 ps     pass
clk_lane insertion                260.7 ps    595 ps     pass
clk_core skew                     22.1 ps     80 ps      pass
clk_lane skew                     14.5 ps     80 ps      pass
clk_core path skew                39.3 ps     --         --
clk_lane path skew                187.3 ps    --         --
================================= =========== ========== =======

The clk_lane path skew is the clock gate check from ``u_fifo.gate_open_reg``
to the FIFO write gate, whose clock pin sits early in the tree.

The clock report of the top's clock-tree database (``build/mrx_top/4_clock.odb``,
placement estimates) is given below. The lane items fail there, since the
lanes are Liberty views.

================================= =========== ========== =======
Figure                            Measured    Limit      Result
================================= =========== ========== =======
Trunk insertion                   302.9 ps    220 ps     fail
Gate spread (261.4 to 302.9 ps)   41.5 ps     15 ps      fail
clk_core insertion at the top     738.2 ps    595 ps     fail
clk_fab insertion                 173.5 ps    595 ps     pass
clk_core skew at the top          215.5 ps    80 ps      fail
clk_fab skew                      12.4 ps     80 ps      pass
Always-on mean, region means      619.5 ps,   --         --
                                  600.9 ps
================================= =========== ========== =======

The latest clk_core register is ``gate_enable_lane[0]_reg`` on the always-on
branch, whose leaf drives it through a long-wire buffer. The gate latencies
equal the flow's own gate report of the same database within 0.2 ps.

Flat timing was run on the lane's final netlist and SPEF with the top's
netlist and placement-estimated SPEF of its clock-tree database, written by
``write_verilog`` and ``estimate_parasitics -spef_file``. Every net was
annotated. The worst slacks are given below in ps.

================== ========== ========== ========== ==========
Category           func SS    func FF    shift SS   shift FF
================== ========== ========== ========== ==========
lane_to_top        72.1       -27.5      none       none
top_to_lane        -29.6      18.8       9,730.4    none
inside_u_lane<j>   13.4       7.1        9,522.8    20.3
inside_top         -252.0     -119.7     6,423.4    -6.5
================== ========== ========== ========== ==========

In shift, 19,918 register clock pins have no rising clock arrival, so the
shift sessions fail on the load and on the missing categories. With
scan_en held at 1 by case analysis, OpenSTA passes no rising edge through
the kit's clock gates (ICGx) from CLK to GCLK, and every gated register of
the top and of the lanes is left without a clock. The lane alone shows the
same at its FIFO write gate in its shift SDC, and not when only test_mode is
held.

On the same flat load the clock report gives 262.5 ps of insertion for
each clk_lane, the same skews inside each lane as the lane alone, and
144.2 ps of skew across levels against 100 ps. The lanes' clk_core
registers average 606.2 to 621.8 ps, and the always-on branch 619.5 ps
against 605.6 ps over the ten region means.
