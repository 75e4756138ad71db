==================================
Loksa-MRX integration notes
==================================

1 Block
=======

Loksa-MRX is placed on a chip as one hard block, ``mrx_top``, which holds
its four lane partitions (``u_lane0`` to ``u_lane3``, each an instance of
the hardened ``mrx_lane``) and its 16 SRAMs. The design specification gives
its function, and the interface specification its ports, registers and
cycle relations. These notes give what the chip must provide around the
block and what the block assumes of it.

Each figure below names the run that made it. Figures that rest on the
SRAMs' typical-only views are marked as estimates (section 12).

The hand-off views are built by ``make handoff`` from each level's final
database into ``build/handoff/<level>/``. They are listed below.

=========================== ==================================================================
File                        Contents
=========================== ==================================================================
``<level>.gds``             layout; the top's holds the lanes' layout, the SRAMs are empty cells
``<level>.v``               final netlist, with scan chains and the lanes as instances
``<level>.spef``            extracted parasitics, one file for SS, TT and FF
``<level>.func.sdc``        functional-mode constraints as sign-off reads them, in one file
``<level>.shift.sdc``       scan-shift constraints, in one file
``<level>.lef``             abstract
``<level>_slow.lib``        timing view at SS, and likewise ``_typical`` (TT) and ``_fast`` (FF)
=========================== ==================================================================

The kit's extraction rules hold a single process corner, so one SPEF serves
every corner, and its header says so. The timing views are written with
one corner loaded and without the SDC's driving cells, so the chip's own
drivers time the block's inputs. The lane's views are needed only where the
top is timed against its lanes. Committed copies of both levels' abstracts
and timing views are kept in ``handoff/``, and sign-off compares them with
the ones just built.

2 Outline
=========

The block is a rectangle. Its sizes come from the design specification,
section 8, and from the floorplan of run 027.

========== ===================== ===================== ===================
Level      Die (um)              Core (um)             Core margin (um)
========== ===================== ===================== ===================
mrx_top    308.880 x 241.920     304.560 x 237.600     2.16 on every side
mrx_lane   83.400 x 57.240       81.648 x 55.080       0.864 to 1.08
========== ===================== ===================== ===================

The lanes stack on the west edge of the top from south to north, 2.16 um
apart, with lane 0 at the south. The die origin is the lower left corner.

3 Pins
======

Every signal pin lies on the die edge. Pins on the west and east edges are
on M4, and pins on the north and south edges on M5. The pin groups and
their edges are given below.

================================================ ======= ==============================================
Pins                                             Edge    Placement
================================================ ======= ==============================================
clk_lane<j>, rst_lane<j>_n, lane<j>_data,        west    within the span of lane j
lane<j>_valid
llr0_data to llr3_data, llr<s>_valid             east    beside the demapper, buses in bit order
clk_fab, rst_fab_n, ahb_*                        north   buses in bit order
clk_core                                         south   on the middle M5 track
rst_core_n, test_mode, scan_en, scan_in,         south   buses in bit order
scan_out
VDD, VSS                                         none    M9 straps over the whole die
================================================ ======= ==============================================

The exact pin shapes are in the abstract. Each lane's ports face that lane,
so a chip that places the antenna interfaces must bring lane j's bus to the
west edge beside lane j.

4 Routing layers and blockages
==============================

The block routes signals on M1 to M7 and uses M8 and M9 for power only.
The top's abstract blocks M1 to M9 over the whole die, so no chip wire
crosses the block, and chip wires reach each pin from outside the die.
Inside the block each lane routes on M1 to M5 within its outline, its
abstract blocks M1 to M5 over the lane, and the top's wires cross a lane
on M6 and M7.

5 Supplies and IR drop
======================

The block has one supply, VDD and VSS, at 0.7 V at TT (0.63 V at SS and
0.77 V at FF). Its supply pins are north-south straps on M9, 2.0 um wide,
in ten columns of four straps 30 um apart, each column of one rail, VDD in
the westmost column and the rails alternating from there. The chip feeds
them at flip-chip bumps: round pads 20 um across, every 60 um along a
column, with odd columns shifted north by 30 um, so that neighbouring bumps
are 42.4 um apart and each rail has 20 bumps (design specification,
section 8.3). Sign-off measures the block's static IR drop with its sources
on the M9 straps under those pads, and the chip must feed the straps at the
same pattern or denser.

The specification limits static IR drop to 2.5% per rail, and the drops of
the levels add. The top's sign-off limit is 2.0% per rail, and the block
uses of it what sign-off measures. The share left to the supply network of
the chip is given below.

=============================== ======================== ========================
Item                            VDD                      VSS
=============================== ======================== ========================
Limit at the top                2.0%                     2.0%
Drop inside the block           1.41%                    1.13%
Share left to the chip          0.59%                    0.87%
=============================== ======================== ========================

The drop inside the block is sign-off's static figure on the final database
of run 024, with its sources at the 560 points a rail under the bump pads
above. Run 011 measured 3.99% on VDD and 3.05% on VSS with the earlier grid
and one source point a strap every 43.2 um. Each lane adds its own drop
inside its outline, 0.16% (run 007) against the lane's share of 0.5%. The
SRAM currents in these figures are the specification's 3 mW per 256x64 and
5 mW per 256x128 macro, so the drop is an estimate.

6 Clocks
========

6.1 Entry points
----------------

Every clock enters at one pin and is buffered inside the block. The clocks
are mutually asynchronous, and the block needs no phase relation between
any two of them.

============ ============== ============ ==============================================
Clock        Pin edge       Frequency    Source
============ ============== ============ ==============================================
clk_core     south, middle  1.0625 GHz   modem PLL
clk_lane<j>  west, lane j   531.25 MHz   antenna j's converter, sent with lane<j>_data
clk_fab      north          250 MHz      AHB-Lite fabric
============ ============== ============ ==============================================

In scan shift every clock runs at 100 MHz.

6.2 Timing assumptions
----------------------

The constraints set no source latency and no source skew, so each clock is
timed from its pin. The chip's jitter and clock uncertainty at each pin must
fit within the setup and hold uncertainty below, which the block already
spends.

============ =========== ========================= ========================
Clock        Period (ps) Setup uncertainty (ps)    Hold uncertainty (ps)
============ =========== ========================= ========================
clk_core     941         28                        8
clk_lane<j>  1,882       56                        8
clk_fab      4,000       120                       8
any, shift   10,000      as in function            8
============ =========== ========================= ========================

Port budgets (section 7) count from the mean clock arrival at the block's
own registers, not from the clock pin. The hand-off SDC names, for each
clock, the register nearest that mean on the final layout as the
``-reference_pin`` of its port delays. A chip register that talks to a
block port therefore sees the block's insertion, which is given below
(hand-off clock report, run 024).

6.3 Insertion
-------------

The mean and latest late arrival at the registers of each clock are given
below in ps, with 5% OCV (hand-off clock report, run 024,
``doc/clock_report.txt``). Lane registers count from the top's arrival at
the lane's clock pin plus the lane's own tree, and a range gives the four
lanes' means.

============ ========= ============== ========= ============== ========= ============== =========
Clock        Registers SS mean        SS latest TT mean        TT latest FF mean        FF latest
============ ========= ============== ========= ============== ========= ============== =========
clk_core     top       485.8          512.2     367.6          397.2     299.7          331.6
clk_core     lanes     491.7 to 501.5 511.6     363.5 to 370.8 378.6     291.0 to 297.0 303.5
clk_lane<j>  lane j    273.3 to 273.8 284.4     189.8 to 190.2 198.5     144.8 to 145.3 152.2
clk_fab      top       129.3          136.4     93.4           98.6      73.7           77.7
============ ========= ============== ========= ============== ========= ============== =========

The port budgets count from sign-off's mean arrival, which takes each
register midway between its early and late arrival. For clk_core it is
453.6 ps at SS, 343.7 ps at TT and 280.7 ps at FF, and for clk_fab 120.1,
86.8 and 68.8 ps (sign-off, run 024). Every clock is within the
specification's 595 ps of insertion, and clk_core's skew is 52.2 ps within
the top and 51.6 ps across the levels at SS in the hand-off report (42.4 ps
in the flat clock report, which times the lanes in place).

The regional clock gates and their trunk are inside the block and need
nothing from the chip. The hand-off clock report gives the latency at every
gate output and its enable flop.

7 Port budgets
==============

Each input of the block is timed with a BUFx4_ASAP7_75t_R driving it and
each output with 5 fF of load. Input and output delays count from the mean
clock arrival at the block's own registers (section 6.2). The chip must
meet the budgets below at the pins.

=============================== ============= ============================= ==========================================
Pins                            Clock         Budget (ps)                   Meaning
=============================== ============= ============================= ==========================================
lane<j>_data, lane<j>_valid     clk_lane<j>   input delay 0 to 850          data settles at most 850 ps after the
                                                                            launching edge and changes no earlier
                                                                            than that edge
llr<s>_data, llr<s>_valid       clk_core      output delay 0 to 470         the outside needs at most 470 ps of the
                                                                            cycle and no hold time
ahb_* inputs                    clk_fab       input delay 0 to 2,000        as for the lane inputs
ahb_hrdata, ahb_hreadyout,      clk_fab       output delay 0 to 2,000       as for the LLR outputs
ahb_hresp
scan_in, scan_out               chain's clock 0 to 30% of the period        each chain end, in both modes
rst_core_n                      clk_core      at most 941 to the            asserted asynchronously, no hold check
                                              synchroniser
rst_lane<j>_n                   clk_lane<j>   at most 1,882 to the          asserted asynchronously, no hold check
                                              synchroniser
rst_fab_n                       clk_fab       at most 941                   asserted asynchronously, released
                                                                            synchronously to clk_fab
test_mode, scan_en              none          static                        a case value in each mode (section 9)
=============================== ============= ============================= ==========================================

The lanes need no alignment between their inputs beyond the two lane
cycles that the interface specification, section 1.2, allows. The clock of
a lane that the link does not use may stop, as the interface specification,
section 1.1, gives.

8 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
synchronised inside the block by two stages. The registers take the
synchronised reset synchronously, so a domain's clock must run while its
reset is low. The verified sequence holds every reset low for 16 fabric
cycles with every clock running, and releases rst_fab_n last and
synchronously to clk_fab (verification plan, section 9.1). Each reset may
also be asserted alone, at any time, with the effects below.

============== ===========================================================================
Reset          Effect of this reset alone
============== ===========================================================================
rst_core_n     Core registers return to reset values, every lane FIFO empties and the
               link goes down. Fabric registers keep their values. The fabric side sees
               CORE_RESET and sends the whole configuration again. SRAM contents stay,
               and COEF_VALID is clear until an engine pass completes.
rst_lane<j>_n  Lane j's FIFO empties and the link goes down on every stream, with
               LANE_RESET set for lane j. The other lanes are unharmed, and the link
               returns at the next link-up. While the link is down, or for a lane
               outside the link, the FIFO empties and nothing is set. clk_lane<j>
               must run as the interface specification, section 1.1, gives.
rst_fab_n      Registers return to their reset values. The core keeps its last
               configuration until the next transfer. ahb_hreadyout is high and no
               transfer is taken during the reset.
============== ===========================================================================

No port accepts a transfer while the logic behind it is in reset, and lane
words are dropped while either side of that lane's FIFO is in reset. After
the last release the block settles within 64 core cycles and 16 fabric
cycles (verification plan, section 9.1).

9 Modes and scan
================

The block has two timing modes, set by two pins whose values are given
below. Both pins must be static in each mode, since neither mode times a
path through them.

========= ========= ========== =====================================================
Mode      test_mode scan_en    Clocks
========= ========= ========== =====================================================
func      0         0          clk_core 941 ps, clk_lane<j> 1,882 ps, clk_fab 4 ns
shift     1         1          every clock 10 ns (100 MHz)
========= ========= ========== =====================================================

4x4, 2x2 and idle are register settings of the functional mode. In shift,
scan_en selects every scan input and opens every clock gate.

The block has 32 scan chains, each on one clock and within one level. Bit
i of scan_in and scan_out is chain i. The chains of run 024, each shifted
through the final netlist, are given below. An inverted chain delivers the
complement of the loaded bit.

=========== ========== ============ ========== ========
Bits        Level      Clock        Flops      Output
=========== ========== ============ ========== ========
4j          lane j     clk_core     431        inverted
4j + 1      lane j     clk_core     432        true
4j + 2      lane j     clk_core     432        true
4j + 3      lane j     clk_lane<j>  833        inverted
16          mrx_top    clk_fab      331        inverted
17 to 30    mrx_top    clk_core     781 each   inverted
31          mrx_top    clk_core     782        true
=========== ========== ============ ========== ========

Every one of the 20,559 scan flops lies on exactly one chain. Each chain
end has 30% of its clock period outside the block (section 7). No capture
mode is constrained, so at-speed capture is not covered by sign-off.

10 Registers
============

The AHB-Lite slave takes 8 address bits, and every register is a 32-bit
word. The register map, reset values and access rules are given in the
interface specification, section 1.6, and the transfer rules in sections
1.5, 1.7 and 1.8.

11 Power
========

The power of the block at TT is given below. Full load is the testbench's
sustained 4x4 256-QAM workload. Idle has the link down and the control port
alive.

============================== ========== ================================================
Figure                         Value      Source
============================== ========== ================================================
Full load, whole block         178.9 mW   sign-off power, run 024 (estimate)
of which SRAMs                 140.1 mW   sign-off power, run 016 of 179.2 mW (estimate)
of which clock network         12.6 mW    sign-off power, run 016 of 179.2 mW
of which leakage               2.1 mW     sign-off power, run 024, per instance
Standard cells, full load      61.9 mW    idle power check, run 024
Standard cells, idle           2.65 mW    idle power check, run 024
Idle against full load         4.28%      idle power check, run 024 (limit 15%)
============================== ========== ================================================

The SRAMs' share comes from their typical-only timing and power views, so
the whole-block figure is an estimate. The sign-off figure counts each lane
with the power of its own sign-off run. The idle power check reads both
final netlists with their parasitics and the activity of one testbench run,
and counts the lanes in place.

12 Estimates
============

The fakeram SRAM macros have one typical timing view, which is used at
every corner with 10% derating at SS and FF. Every figure in which an SRAM
takes part is therefore an estimate: the timing of paths into and out of
the SRAMs, the SRAM power of section 11, and the IR drop of section 5,
which takes the SRAM currents from the specification. The SRAMs have no
layout in the kit and are empty cells in the GDS.

13 Open items
=============

Every target of the specification is met on the final databases of runs
015 and 023 (lane) and 024 (top): both levels give SIGNOFF PASS in their
whole sign-off runs, and every own check passes (the README's table gives
each figure with its run). The views in ``handoff/`` are the lane's of run
015 and the top's of run 024. Release 1.0 is not made: no ``make
signoff`` from an empty build folder at one commit has yet given SIGNOFF
PASS on both levels (runs 017, 021, 022 and 023 failed on the top), and
run 024 ran only the top's last ECO stage and later steps, on run 023's
database.
