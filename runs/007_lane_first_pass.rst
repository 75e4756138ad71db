==========================================
Run 007: lane routed, streamed and signed off
==========================================

``make final BLOCK=mrx_lane`` took the lane from its clock tree through
global routing with repair and antennas, detailed routing, fill and the
final database to a GDS streamed by KLayout. ``signoff run
signoff/mrx_lane.toml --record`` on that GDS gave SIGNOFF PASS: 26 checks
passed, the rest not applicable. Its figures are in ``runs/signoff.csv``.

Three faults of the flow were found on the way and fixed.

- Detailed routing found no path to eight west-edge pins (``DRT-0255 Maze
  Route cannot find path of net lane_data[29]``). The pins were on M5 at the
  die's edge, where a via to M4 reaches outside the die. Lane pins are now
  on M4 along the tracks that leave each edge.
- ``filler_placement`` stopped with ``DPL-0050 No fillers found for LVTN``,
  since repair had swapped cells to LVT. Fill and decap cells now come in
  every flavour in use.
- The first sign-off run found 8,783 M2 minimum-area markers in routing and
  8,046 V1 enclosure errors in DRC. The final stage had extracted
  parasitics before writing the database, which drops the router's patches.
  The database and DEF are now written first. The second run found no
  router marker and no DRC error beyond the kit's stock ones.

Detailed routing took 8 minutes for its first pass on 10 threads and ended
with no violation after the fifth. Global routing had no overflow.

The main figures of the passing run are below. Power is at TT from the
workload run, tested where the lane stands in the top's bench.

====================== ================== =========================================
Figure                 Value              Limit or target
====================== ================== =========================================
Setup slack, SS func   +13.5 ps           0
Hold slack, FF func    +3.7 ps            0
Setup slack, SS shift  +3,744 ps          0
Clock insertion        231 ps (clk_lane)  595 ps
Clock skew             19.8 ps            80 ps
Clock slew, typical    17.6 ps            60 ps
Utilization            59.5%              58% within two points
IR drop                0.16%              0.8%
Power                  8.08 mW            --
Cells (placed)         18,411             48,000
Lines, branches        100%, 100%         90%
Mutants                86.7%, 90% control 85%, 70%
====================== ================== =========================================

The worst paths of the run (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of the sign-off output) are these:

.. code-block:: text

   setup, SS: u_column_mult.y_imag[11]_reg -> u_column_mult.imag_sum[36]_reg   +0.0135 ns
   hold, FF:  scan_in[3] -> u_fifo.memory[12][4]_reg                            +0.0037 ns

All figures rest partly on the fakeram views only through the top's bench,
since the lane holds no SRAM. The layout is ``doc/images/mrx_lane_final.png``.
