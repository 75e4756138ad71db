==========================================
Loksa-MRX interface specification
==========================================

This document gives every port and register of the two levels of
Loksa-MRX, the cycle relations between them, and the outcome wherever two
requests can meet on one address or resource. Arithmetic is given in the
design specification, section 5. All multi-bit values are two's complement
unless they are called unsigned. A complex value packed into a bus has its
real part (I) in the low half.

1 Top level (mrx_top)
=====================

1.1 Ports
---------

The top level has the ports below. Every clock is an input pin, and every
reset is active low and asynchronous to its clock at assertion.

==================== ===== ====== ============ ===============================================
Port                 Dir   Width  Clock        Description
==================== ===== ====== ============ ===============================================
clk_core             in    1      --           core clock, 1.0625 GHz (941 ps)
rst_core_n           in    1      --           core reset
clk_lane<j>          in    1      --           antenna j converter clock, 531.25 MHz, j = 0..3
rst_lane<j>_n        in    1      --           antenna j reset
lane<j>_data         in    48     clk_lane<j>  two bins: bin 2n in 23:0, bin 2n+1 in 47:24,
                                               each with I in the low 12 bits
lane<j>_valid        in    1      clk_lane<j>  lane<j>_data holds a word
llr<s>_data          out   40     clk_core     LLRs of stream s, bit b in 5b+4:5b
llr<s>_valid         out   1      clk_core     llr<s>_data holds one bin's LLRs
clk_fab              in    1      --           AHB-Lite clock, 250 MHz
rst_fab_n            in    1      --           AHB-Lite reset (HRESETn)
ahb_hsel             in    1      clk_fab      slave select
ahb_haddr            in    8      clk_fab      byte address; bits 1:0 are ignored
ahb_htrans           in    2      clk_fab      IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite           in    1      clk_fab      write transfer
ahb_hsize            in    3      clk_fab      ignored, every access is a 32-bit word
ahb_hburst           in    3      clk_fab      ignored
ahb_hprot            in    4      clk_fab      ignored
ahb_hwdata           in    32     clk_fab      write data
ahb_hready           in    1      clk_fab      previous transfer complete on the bus
ahb_hrdata           out   32     clk_fab      read data
ahb_hreadyout        out   1      clk_fab      this slave completes its data phase
ahb_hresp            out   1      clk_fab      0 OKAY, 1 ERROR
test_mode            in    1      --           0 in function, 1 in scan shift
scan_en              in    1      --           scan shift enable, test enable of every clock gate
scan_in              in    32     --           chain inputs: 4j+c is lane j chain c, 16 up are the top's
scan_out             out   32     --           chain outputs, numbered as scan_in
==================== ===== ====== ============ ===============================================

The lane clocks have no phase or frequency relation to the core clock, to
each other or to the fabric clock. The clock of a lane that the link does
not use (lanes 2 and 3 in 2x2 mode, every lane while the link is down) may
stop, from eight lane cycles after the link goes down (the load of the
configuration that clears LINK_EN, or a loss) or after rst_core_n is
asserted. A write side that has not yet seen cfg_link fall would store a
word or two when its clock runs again, and those words would reach the next
link-up. The clock must run while its reset is low and before a link-up
that uses the lane, and for at least ten lane cycles between the release of
its reset and that link-up. A lane may deliver at most one word per lane
cycle. Over a frame a lane must not deliver more bins than the core can
pop, which holds for back-to-back symbols on a lane clock of exactly half
the core clock.

Scan chains that the top does not use (scan_in bits above the top's last
chain) are unconnected, and their scan_out bits are driven low. In the RTL
every scan_out bit of the top's own chains is driven low; the chains are
stitched during implementation.

1.2 Lane input
--------------

A lane word carries two consecutive bins of one OFDM symbol of 512 bins
(256 words). The FFT marks a frame start by holding lane<j>_valid low for at
least FRAME_GAP lane cycles before the first word of the frame. Within a
frame it may leave gaps between words or symbols, each shorter than
FRAME_GAP lane cycles. Words of all four antennas belong to the same bins,
and a word may reach one lane up to two lane cycles before it reaches
another.

While the link is down, and while either side of a lane's FIFO is in reset,
the lane ignores its words. After a link-up the lane discards words until it
has seen lane<j>_valid low for FRAME_GAP consecutive lane cycles, and stores
the next word with a frame-start flag. Every later word that follows such a
gap is flagged alike.

1.3 Frame format
----------------

A frame holds FRAME_LEN symbols. The first N_TRAIN (0 to 4) are training
symbols, the rest are data symbols. In training symbol k stream k sends the
value +1 on every bin and every other stream sends 0. In every data symbol
the bins PILOT_OFFSET + n * PILOT_SPACING (n = 0, 1, ..., while below 512)
are pilots, on which every stream sends +1. The first data symbol of a frame
carries a header on each stream in bins 0 to 7, as QPSK. PILOT_OFFSET must
be at least 8, so header and pilot bins never coincide.

The header of stream s is 16 bits, bit 2k from the I sign of bin k and bit
2k+1 from its Q sign (1 for a negative component). Its fields are given
below.

======= ============ ===============================================
Bits    Field        Meaning
======= ============ ===============================================
1:0     MOD          0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
5:2     LLR_SCALE    LLR scale, 0 to 15
7:6     --           zero
15:8    CHECK        bitwise inverse of bits 7:0
======= ============ ===============================================

A header whose CHECK field is wrong leaves the stream's previous modulation
and scale in force and sets HDR_ERR for the stream. CHECK is compared with
the inverse of bits 7:0 as received, whatever bits 7:6 hold. After a link-up
the modulation is QPSK and the scale 8 until the first good header. Headers
are decoded whether or not the coefficient set is valid, so a header that
arrives before COEF_VALID is set gives an undefined modulation and scale for
its frame.

1.4 LLR output
--------------

Every bin of a data symbol is output, pilot and header bins included, one bin
per cycle at most, in bin order. Training symbols give no output. Header
bins are demapped as QPSK with a scale of 8. From bin 8 of the header symbol
to the end of the frame, each stream uses the modulation and scale of its
own header. LLR slots above the modulation's bit count are zero.

llr<s>_data is zero in every cycle in which llr<s>_valid is low.
llr<s>_valid is high for a bin when the link is up, the coefficient set is
valid, the bin belongs to a data symbol and stream s is active (streams 2
and 3 are silent in 2x2 mode). The port is valid-only: a consumer takes the
word in every cycle in which valid is high. A bin reaches the LLR port
exactly 20 core cycles after the cycle in which its pop is high at the
lane's fifo_pop pin.

1.5 AHB-Lite slave
------------------

The slave follows AMBA 3 AHB-Lite. Every register is a 32-bit word; HSIZE,
HBURST, HPROT and address bits 1:0 are ignored. An access to an address with
no register reads zero, ignores a write and responds OKAY. A write to a
read-only field is ignored.

rst_fab_n must be released synchronously to clk_fab, as HRESETn is. While
rst_fab_n is low, ahb_hreadyout is high, ahb_hresp is OKAY and no transfer
is taken. A transfer whose address phase falls in the first cycles after
rst_fab_n rises is accepted, and its data phase is held with wait states
until the register file has left reset. It then completes normally, so no
transfer is acknowledged and lost.

Every register access completes in the cycle after its address phase, except
a write to DBG_CTRL, whose data phase is held with wait states until the
store access has completed in the core domain. If CORE_RESET is set when
that write is taken, or becomes set before the access has completed, the
transfer ends with a two-cycle ERROR response and DBG_DATA is unchanged. A
debug write that the store completed just before the core reset may then
already have reached the store. DBG_CTRL keeps the written value in either
case. A read of the coefficient store leaves DBG_DATA2 and DBG_DATA3 zero.
The core domain copies a debug request when it takes it, so a fabric reset
during an access cannot corrupt a store; the access then completes in the
core domain without an acknowledge.

While rst_fab_n is low, ahb_hreadyout is driven high from the first clk_fab
edge of the reset.

1.6 Registers
-------------

The register map is given below. Reset values apply after a fabric reset.

========= ========== ====== ==================================================
Offset    Name       Access Fields
========= ========== ====== ==================================================
0x00      ID         RO     31:0 = 0x4D525801
0x04      CTRL       RW     0 LINK_EN, 1 MODE_2X2, 2 LOOP_EN, 3 PASS_REQ (W1,
                            reads 0)
0x08      FRAME      RW     7:0 FRAME_LEN, 10:8 N_TRAIN, 23:16 FRAME_GAP
0x0C      PILOT      RW     8:0 PILOT_OFFSET, 24:16 PILOT_SPACING
0x10      LOOP       RW     3:0 KP_SHIFT, 11:8 KI_SHIFT
0x14      NOISE      RW     15:0 SIGMA2 (unsigned)
0x18      STATUS     RO     0 LINK_UP (the link is in RUN), 1 COEF_VALID,
                            2 ENGINE_BUSY (a pass is running or queued),
                            3 CORE_RESET, 4 CFG_BUSY (a configuration
                            transfer is pending or in flight), 5 DBG_BUSY
                            (a debug access is in flight)
0x1C      EVENTS     W1C    3:0 OVERFLOW (lane j), 7:4 LANE_RESET (lane j),
                            8 ALIGN_ERR, 15:12 HDR_ERR (stream s)
0x20      DBG_CTRL   RW     0 WRITE, 1 STORE (0 coefficient, 1 channel),
                            7:4 MACRO, 15:8 ROW
0x24      DBG_DATA0  RW     31:0 of the macro word
0x28      DBG_DATA1  RW     63:32
0x2C      DBG_DATA2  RW     95:64 (channel store only)
0x30      DBG_DATA3  RW     127:96 (channel store only)
0x34      PASSES     RO     15:0 engine passes completed since core reset
========= ========== ====== ==================================================

Bits outside the listed fields read zero and ignore writes. The reset values
are given below. Every field not listed resets to zero.

=============== =========
Field           Reset
=============== =========
FRAME_LEN       100
N_TRAIN         4
FRAME_GAP       16
PILOT_OFFSET    8
PILOT_SPACING   16
KP_SHIFT        3
KI_SHIFT        8
SIGMA2          64
=============== =========

FRAME_LEN must be larger than N_TRAIN. N_TRAIN above 4 is taken as 4.
PILOT_SPACING below 4 is taken as 4. Coefficient macros are numbered
5 * bank + slice (0 to 9) and channel macros 3 * bank + slice (0 to 5); a
MACRO value beyond the store's count completes as an access to macro 0 of
that store's bank 0.

1.7 Configuration transfer
--------------------------

CTRL, FRAME, PILOT, LOOP and NOISE form the configuration, held in the
fabric domain. Any write to them marks the configuration changed. The fabric
side sends the whole configuration to the core domain by a four-phase
handshake: it copies the registers into a held bus, raises the request, and
drops it when the acknowledge has risen; the core domain loads the held bus
on a rising request and drops the acknowledge after the request has fallen.
A change made during a transfer is sent by the next one. The request and
acknowledge both reset to 0, so a reset of either side alone never loads a
partial or default configuration and never loses an update. When the core
domain leaves reset, as seen through the synchronised CORE_RESET bit, the
fabric side sends the whole configuration again.

PASS_REQ travels as a toggle bit in the held bus. The core domain queues a
pass when the toggle differs from the value of the previous load. The first
load after a core reset takes the toggle without a pass. A fabric reset does
not clear the toggle; the resend after a core reset clears it on both sides,
so no later load queues a false pass. Several PASS_REQ writes within one
transfer give one pass request.

The core domain takes each field as follows.

================ =====================================================
Field            Takes effect
================ =====================================================
LINK_EN          0 to 1 starts a link-up, 1 to 0 takes the link down
MODE_2X2         at the next link-up
FRAME, PILOT     at the next link-up
LOOP_EN, LOOP    at the next load, in any state
SIGMA2           at the start of the next engine pass
PASS_REQ         queues a pass at the next load
================ =====================================================

1.8 Status transfer
-------------------

The core domain sends LINK_UP, COEF_VALID, ENGINE_BUSY, the PASSES count and
the events gathered since the previous transfer to the fabric domain by the
same four-phase scheme in the other direction, continuously. ENGINE_BUSY
falls in the same status word in which PASSES counts the pass and COEF_VALID
takes it, so a read of PASSES after ENGINE_BUSY has read clear counts every
pass that has ended. The fabric side ORs the events into EVENTS, where each
bit stays set until software writes 1 to it; an event that arrives in the
cycle of a clearing write stays set. CORE_RESET is set from the core
domain's synchronised reset, taken through a two-stage synchroniser into
clk_fab, until the configuration sent after that reset has been loaded, so
that even a core reset shorter than two fabric cycles is followed by a
resend. While the core domain is in reset, STATUS bits 0 to 2 and PASSES
read zero.

2 Lane partition (mrx_lane)
===========================

2.1 Ports
---------

The lane partition has the ports below. Every input is registered inside
the lane on its own clock, and every output comes from a register. The
antenna group faces the die's west edge, every other port faces east.

=============== ===== ====== =========== ==================================================
Port            Dir   Width  Clock       Description
=============== ===== ====== =========== ==================================================
clk_lane        in    1      --          converter clock
rst_lane_n      in    1      --          lane reset
lane_data       in    48     clk_lane    two bins, as lane<j>_data
lane_valid      in    1      clk_lane    word valid
clk_core        in    1      --          core clock from the lane's regional gate
core_rst_n      in    1      clk_core    core reset, synchronised and registered at the top
fifo_level      out   6      clk_core    bins held in the FIFO, 0 to 32
fifo_start      out   1      clk_core    the next bin to pop is a frame's first bin
fifo_pop        in    1      clk_core    pop one bin
fifo_frame      in    1      clk_core    with fifo_pop: the popped bin should be a frame's
                                         first bin
coef_data       in    80     clk_core    W[i][j] for this lane j, i = 0..3, in 20i+19:20i
derot_data      out   28     clk_core    derotated bin, I in 13:0, Q in 27:14
derot_valid     out   1      clk_core    derot_data holds a popped bin
psum_data       out   128    clk_core    W[i][j] y_j for i = 0..3, in 32i+31:32i,
                                         16-bit I and Q each
psum_valid      out   1      clk_core    psum_data holds a popped bin's products
perr_data       in    16     clk_core    accumulated pilot phase error of one symbol
perr_valid      in    1      clk_core    perr_data is to be taken by the loop
cfg_link        in    1      clk_core    lane active and link up or acquiring
cfg_frame_gap   in    8      clk_core    FRAME_GAP, held while cfg_link is high
cfg_loop_en     in    1      clk_core    LOOP_EN
cfg_kp_shift    in    4      clk_core    KP_SHIFT
cfg_ki_shift    in    4      clk_core    KI_SHIFT
sts_overflow    out   1      clk_core    one-cycle pulse: a word arrived at a full FIFO
sts_align_err   out   1      clk_core    one-cycle pulse: a popped flag disagreed with fifo_frame
sts_lane_reset  out   1      clk_core    the lane's write side is in reset
test_mode       in    1      --          as at the top
scan_en         in    1      --          as at the top
scan_in         in    4      --          chains 0 to 2 on clk_core, chain 3 on clk_lane
scan_out        out   4      --          driven low in the RTL, stitched in implementation
=============== ===== ====== =========== ==================================================

2.2 Cycle relations
-------------------

All cycles below are core cycles counted from cycle 0, in which fifo_pop is
high at the lane's pin.

==================================================== ===========
Event                                                Cycle
==================================================== ===========
fifo_level reflects the pop                          3
coef_data for the popped bin must be at the pin      5
derot_data and derot_valid for the bin at the pin    6
psum_data and psum_valid for the bin at the pin      10
==================================================== ===========

fifo_level in cycle t counts every bin written and synchronised into
clk_core, less every pop up to cycle t - 3. The top must not pop a lane
whose fifo_level, less the pops of the last three cycles, is zero. A pop of
an empty FIFO is not allowed. fifo_start has the latency of fifo_level: in
cycle t it tells whether the head bin, after every pop up to cycle t - 3, is
a frame's first bin.

Bins of a word pop in order: bin 2n first, then bin 2n+1. A word's
frame-start flag belongs to its first bin. When a bin is popped, the lane
compares the flag that the bin carries with fifo_frame, and pulses
sts_align_err for one cycle if they differ.

perr_data is taken in the cycle in which perr_valid is high at the pin. The
derotator multiplies by the updated phasor from the sixth cycle after that
cycle on. cfg_loop_en low ignores perr_valid.

2.3 FIFO and write side
-----------------------

The FIFO holds 16 words of 49 bits: the 48-bit word and its frame-start
flag. It is written on clk_lane, behind the lane's clock gate, and read on
clk_core. Its pointers cross as Gray codes through two-stage synchronisers.
A FIFO's pointers are reset as a unit. The write side is held in reset by
rst_lane_n and by core_rst_n synchronised into clk_lane. The read pointer
and the synchronisers of the write pointer and the overflow toggle take only
the write side's reset synchronised into clk_core, so both pointers restart
together or neither does. The other read-side registers also take
core_rst_n. A core reset that the write side does not take, because clk_lane
is stopped or has no edge while core_rst_n is low, leaves both pointers in
place, and the flush below empties the FIFO. The read side's clock comes
from the lane's regional gate, which the top holds open from a lane reset
until 40 core cycles after its release and while sts_lane_reset is high
(design specification, section 6.3), so the handshake completes in both
directions whatever the link does.

cfg_link and cfg_frame_gap cross into clk_lane as follows. cfg_link passes
a two-stage synchroniser. cfg_frame_gap is held stable while cfg_link is
high, and the write side copies it on the synchronised rising edge of
cfg_link.

While cfg_link is low, the read side empties the FIFO by stepping its read
pointer one word a cycle up to the synchronised write pointer, and
fifo_level reads zero. The Gray read pointer therefore changes in at most
one bit per core cycle outside the write side's reset. A full FIFO, with the
words that the write side still takes before its synchronised cfg_link
falls, is empty within 20 core cycles, inside the 32 cycles for which a
re-hunt, a link-down or the drain after a core reset holds cfg_link low. The write side drops every word. A word that
arrives when the FIFO holds 16 words is dropped, and sts_overflow pulses
once in clk_core.

The clk_lane gate is open while the synchronised cfg_link is high, while
the write side is in reset, and while scan_en is high.

2.4 Phase tracking
------------------

The NCO holds a 24-bit phase and a 24-bit frequency word, both reset to
zero by a core reset and whenever cfg_link is low. The phase advances by
the frequency word at every pop. A taken phase error updates both, as the
design specification gives in section 5.3.

3 Requests that meet
====================

3.1 Coefficient store
---------------------

The outcome, where requests meet on one coefficient bank, is given below.

====================================== ==========================================================
Requests                               Outcome
====================================== ==========================================================
stream read and engine write           The stream read wins. The engine's 320-bit set waits in
                                       the engine's output register and is written to all five
                                       macros in the next cycle without a stream read on that
                                       bank. A stream read sees the old or the new set of a bin,
                                       never a mix.
stream read and AHB debug access       The stream read wins; the debug access waits.
engine write and AHB debug access      The engine write wins; the debug access waits.
next engine set while one waits        The engine stalls until the waiting set is written.
====================================== ==========================================================

3.2 Channel store
-----------------

Requests on one channel bank are served in this order: the training
read-modify-write, pilot reads, engine reads, AHB debug access. The outcome
of each meeting is given below.

====================================== ==========================================================
Requests                               Outcome
====================================== ==========================================================
training write and any read            They never meet: the write-back takes the cycle after
                                       its read, and bins of one bank pop at least two cycles
                                       apart.
training read and pilot read           They never meet: training symbols carry no pilots.
pilot read and engine read             The pilot read wins; the engine waits.
engine read during a training symbol   Not issued: the engine waits from the pop of a frame's
                                       first training bin until its last training write. It
                                       reads in the gap before that pop.
AHB debug access and any other         The debug access waits for a cycle with no other request
                                       on that bank, no engine read being issued or outstanding
                                       and no training bin between its pop and its write. An
                                       engine waiting on training does not hold it.
====================================== ==========================================================

3.3 Other meetings
------------------

The remaining cases where requests or events meet are settled as follows.

=================================================== ====================================================
Case                                                Outcome
=================================================== ====================================================
Configuration load and frame start                  Frame and pilot settings apply only at link-up.
                                                    LOOP fields apply from the load on. A modulation or
                                                    scale change comes from the header and applies at
                                                    bin 8 of the header symbol.
FIFO write and pop on one FIFO                      Free in order: a word is seen by the read side
                                                    once its synchronised write pointer has passed it.
FIFO write to a full FIFO                           The word is dropped, OVERFLOW for the lane is set
                                                    and the link goes down on every stream.
Pass request during a pass                          One more pass is queued; further requests during
                                                    that pass add nothing.
4x4 and 2x2 change                                  Taken at link-up. COEF_VALID is cleared at every
                                                    link-up in any case, and a pass is queued as
                                                    section 4.3 of the design specification gives.
AHB debug access in idle                            The store's regional gate opens for the access,
                                                    which completes.
AHB debug access while CORE_RESET is set            ERROR response at once.
AHB access during a fabric reset                    Not taken; ahb_hreadyout stays high.
Lane reset during traffic                           The lane's FIFO empties, LANE_RESET is set and
                                                    the link goes down on every stream. The next
                                                    link-up works.
Lane reset while the link is down                   The lane's FIFO empties, nothing is set, and the
                                                    next link-up works.
=================================================== ====================================================
