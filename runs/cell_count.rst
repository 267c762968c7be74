Cell count at first synthesis
=============================

The whole design was synthesized with ORFS (``make synth``) with the flow's mapping (``ABC_AREA = 1``, no adder
map, hierarchical), and once more with the stock mapping for comparison. Cells were counted on the netlist by
top-level instance with ``flow/cell_count.tcl``. SRAMs are not counted. The plan's figures are its estimates at
first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 14 14 14

   * - unit
     - plan
     - cells
     - flops
     - area (um2)
     - cells, stock
     - area, stock
   * - ``u_capture``
     - 1,800
     - 1,376
     - 444
     - 16,426
     - 955
     - 16,237
   * - ``u_interp``
     - 6,500
     - 14,312
     - 1,030
     - 89,625
     - 7,673
     - 85,725
   * - ``u_sched``
     - 600
     - 1,935
     - 945
     - 33,039
     - 1,681
     - 33,232
   * - ``g_lane[k].u_lane`` (each)
     - 6,500
     - 34,697 to 34,831
     - 2,341
     - 215,572 to 216,301
     - 20,989 to 21,126
     - 203,328 to 203,829
   * - ``u_residual``
     - 1,500
     - 8,732
     - 1,102
     - 70,638
     - 6,388
     - 73,308
   * - ``u_result``
     - 500
     - 1,097
     - 202
     - 10,790
     - 779
     - 10,690
   * - ``u_ring_node``, ``u_regs``, reset synchronizers
     - 1,400
     - 1,523
     - 347
     - 15,533
     - 1,161
     - 15,461
   * - total
     - 38,000
     - 167,983
     - 13,434
     - 1,099,361
     - 102,750
     - 1,049,465

The design has 4.4 times the planned cells with the flow's mapping and 2.7 times with the stock mapping, and
1.1 mm2 of cells against the planned 0.5 mm2. The stock mapping does not meet the clock (see the record on the
synthesis mapping), so the area, not the mapping, is the figure to act on. The four fit lanes hold 82% of the
area. Each lane instance has 2,341 flops and seven squarers (``toa_square``) besides its two multipliers and two
dividers.

Both counts are over the specification's planned 76,000 cells, and the flow's count is over the size check's
ceiling of 114,000 logic cells (1.5 times the plan; sign-off counts 162,870 without buffers and ties). With the floorplan's core of 5.31 mm2 the
cells and SRAMs fill 58% before scan, taps and repair, against the planned starting utilization of 46%, and a lane
(0.22 mm2) is larger than its band between two SRAMs (683 x 263 um, 0.18 mm2).

These figures are estimates from the netlist before scan replacement, placement and repair.

Lane count
----------

Four lanes give 167,983 cells. By the per-unit counts, three lanes would give about 133,000 and five about
203,000, so no lane count within 3 to 5 comes near 38,000. ``FIT_LANES`` stays 4: three lanes would take
1,600 / 3 = 533 cycles a reply against the specification's 400, and five would add area without raising the rate,
which the interpolator holds at 384 cycles. Nothing was padded or cut to move the count.
