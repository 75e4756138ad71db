=================================================
Run 006: timing repair at placement, LVT in repair
=================================================

Placement now runs ``repair_timing -setup`` after ``repair_design`` and a
second ``repair_design`` after it. With RVT cells alone this took the placed
lane from -17.4 to -6.4 ps and the top from -44.1 to -5.8 ps (run 005 to a
first trial of this run).

The lane was then taken through its clock tree and global routing with RVT
alone. Global routing with repair left it at -45.7 ps (TNS -200.6 ps), all
of it in the NCO's frequency accumulator:

.. code-block:: text

   Startpoint: u_nco.freq[1]_reg   Endpoint: u_nco.advance_step[23]_reg
     ... 14 stages of OA21, OA211 and OA221 along the carry ...
   -45.7   slack (VIOLATED)

The mapped adder is a ripple of and-or gates. Synthesis with the delay
target lowered from 800 to 600, 500 and 300 ps gave the same paths to the
picosecond, and a carry-select split of the adder in the RTL gave no gain
either, because the halves were mapped the same way. The fix taken is in
the flow. Synthesis still maps to RVT alone, and every stage from the
floorplan on may swap cells to LVT (REPAIR_VT = L), whose fillers go in
beside them. No SLVT cell is used.

========= ========= ========= ========== ========== =============================
Level     Stage     WNS (ps)  TNS (ps)   Hold (ps)  Cells (without taps)
========= ========= ========= ========== ========== =============================
mrx_lane  3_place   0.0       0.0        +20.3      17,569
mrx_lane  4_clock   0.0       0.0        +10.3      18,402
mrx_lane  5_1_grt   0.0       0.0        +10.7      18,411
mrx_top   3_place   -1.5      -1.9       +26.2      81,320
========= ========= ========= ========== ========== =============================

Figures are at SS with estimated wires, from
``build/<level>/reports/<stage>.summary.rpt``. The top's synthesized
netlist has 79,813 cells after the RTL changes of this round (one enable
flop per gate, and the stream gates opened at link_start).
