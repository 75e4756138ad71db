=========================================
Run 008: the top's trunk, trees and route
=========================================

The top's clock stage builds the core trunk by script as section 6.2 of the
design specification gives it, then the region trees, the always-on tree
and clk_fab with the tree builder, joins the SRAMs to their regions' leaves
and pads the early trees. Repair and routing follow as separate stages.

A first trial put every region gate on the east riser, in pairs. The
regions' mean insertion then reached 784 ps (pilot) and 766 ps (combiner),
because each ICGx1 drove a long wire to a tree whose sinks lay far from it
(the pilot stages sit in the lane channel, 110 um west of the riser). The
gates now stand at the middle of their own registers, on the nearest leaf,
and are sized to ICGx4 (regions) and ICGx2 (lanes). The trunk buffers went
from BUFx12f and BUFx8 to BUFx16f and BUFx12f.

After the trees were built, the mean insertion of each tree, with each
lane's own 157.7 ps from its slow view, was as below. Trees more than 10 ps
short of the latest got one BUFx2 a round at their root.

================== ============= =============
Tree               Built (ps)    Padded (ps)
================== ============= =============
lanes 0 to 3       444 to 463    588 to 604
pilot              571           617
combiner           566           598
coefficient store  504           597
channel store      549           600
engine             592           592
sequencer          486           602
always-on          523           619
================== ============= =============

The trunk misses both of its targets. At the gate outputs it reaches 261 to
303 ps against at most 220, and the outputs spread over 41.5 ps against at
most 15 (``build/mrx_top/reports/4_clock.gates.rpt``). A path from the root
to a gate input has four buffers and up to 270 um of wire, which takes
about 230 ps at SS on the estimated M5 wires, and the gates add 28 to 53 ps.
After padding the trees' mean insertion lies between 588 and 619 ps, so the
595 ps insertion limit is missed as well.

Timing at SS and FF with estimated wires, from
``build/mrx_top/reports/<stage>.summary.rpt``:

========= ========= ========== ========== ======== ========================
Stage     WNS (ps)  TNS (ps)   Hold (ps)  Overflow Cells (without taps)
========= ========= ========== ========== ======== ========================
4_clock   0.0       0.0        +5.5       --       88,715
5_1_grt   -9.9      -31.1      -1.5       0        89,963
========= ========= ========== ========== ======== ========================

Repair after the trees inserted 1,583 hold buffers, and repair at global
routing 120 more; setup repair swapped 153 cells to LVT. Global routing
ended with no overflow and no antenna violation.

Detailed routing on 10 threads began with 32,729 violations after its first
pass and ended with none after its sixth, in 58 minutes. No net
broke an antenna rule. Fill and decap then went in, and the final stage
extracted the routed wires with the kit's rules and streamed the GDS.

On the extracted wires, with the same parasitics at both corners, the top
misses setup and hold (``build/mrx_top/reports/6_final.summary.rpt``):

========= ========= ========== ========== ========================
Stage     WNS (ps)  TNS (ps)   Hold (ps)  Cells (with fill)
========= ========= ========== ========== ========================
5_route   -6.4      -12.3      +7.8       241,581
6_final   -39.4     -2,555.0   -29.1      241,581
========= ========= ========== ========== ========================

The worst paths are these:

.. code-block:: text

   setup, SS: u_inv_engine.slot_g[1].u_slot.read_column[0]_reg
                -> u_inv_engine.datapath_g[0].u_datapath.operand_entry[29]_reg   -39.4 ps
   setup, SS: u_cfg_sync.dbg_buffer[54]_reg -> u_chan_store.pilot_partial[221]_reg   -39.2 ps
   setup, SS: u_chan_store.write_debug[0]_reg -> u_chan_store.pilot_partial[181]_reg -38.7 ps
   hold, FF:  lane2_data[22] -> u_lane2 (lane input)                             -29.1 ps
   hold, FF:  u_demap.llr_data[81]_reg
                -> u_inv_engine.datapath_g[0].u_datapath.product_imag[279]_reg   -18.2 ps

The hold misses at the lane inputs run from the die's west ports straight to
the lane pins over 2 um of wire, where the lane's view asks for more hold
than the port's zero minimum delay gives. The setup misses are the engine's
operand select and the channel store's debug and pilot paths, which lost
30 to 40 ps between the estimated and the extracted wires. Both are for the
ECO stage on the routed database.

``signoff run signoff/mrx_top.toml --only timing`` on the routed top, with
its own extraction, gave the same worst setup path (-39.4 ps at func SS, 184
of 26,343 endpoints, TNS -2.555 ns) and hold -29.1 ps at lane2_data[22]
(58 endpoints miss at FF). Its parasitics and corners checks passed. The
electrical check found up to 134 pins over the 320 ps slew limit in shift,
worst gate_enable_coef_reg/SE at 466 ps on the scan_en tree. The top's whole
sign-off run has not been made yet.
