Synthesis mapping for the slow corner
=====================================

The mapping settings of ORFS synthesis were chosen on the interpolator (``toa_interp``) alone, the first unit with
multipliers to synthesize. Each variant was synthesized with ORFS, then buffered by ``repair_design`` in OpenROAD
and timed register to register at ss (1.60 V, 100 C) with a 12.195 ns clock, 0.37 ns setup uncertainty and a 5%
late derate. No placement was done, so the slack carries no wire delay and only ranks the variants.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14

   * - settings
     - cells
     - area (um2)
     - slack (ns)
   * - stock (speed script, stock adder map)
     - 7,730
     - 86,213
     - -7.11
   * - ``ABC_AREA = 1``, stock adder map
     - 9,017
     - 87,294
     - -6.48
   * - ``ABC_AREA = 1``, no adder map
     - 14,685
     - 90,210
     - +4.59
   * - ``ABC_AREA = 1``, no adder map, ``SYNTH_ARGS = -noabc``
     - 26,578
     - 135,832
     - +4.77

With the stock adder map the worst path was a ripple carry of the multiplier sum, about 18.6 ns long, and no
ABC script shortened it. Without the adder map the carry is mapped by ABC and the path is about 7 ns. Turning off
Yosys's early ABC pass as well gained 0.18 ns for 1.8 times the cells and 1.5 times the area.

The flow uses ``ABC_AREA = 1`` with an empty ``ADDER_MAP_FILE`` and keeps the early ABC pass. Every unit then has
about 1.9 times the cells of the stock mapping at 5% more area, which the cell count of the design has to carry.
