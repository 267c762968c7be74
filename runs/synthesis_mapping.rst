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

The residual unit's trial adder
-------------------------------

On run r6's global route the worst 105 endpoints ran from ``u_residual/carry_in`` through the 104-bit trial adder
(``dividend + addend + carry_in``) and its sign bit into every accumulator bit, about 45 alternating ``nand2`` and
``nand3`` stages. Synthesizing ``toa_residual`` alone with the flow's Yosys steps and counting gate levels from
``carry_in`` after each step showed where the chain comes from. ``alumacc`` builds one ``$alu`` (no ``$macc``), and
right after the Kogge-Stone map of its ``$lcu`` the path is 19 generic gates deep. Yosys's early ABC pass inside
``synth`` (no library, no delay target, with ``dc2``) then leaves it 50 deep, and the final ABC (the area script)
cannot recover the depth. Skipped for the whole design (``-noabc``), that pass costs 1.8 times the cells, as above.

``flow/synth_hook.tcl`` now maps that adder to the Kogge-Stone tree before ``synth`` runs and keeps the 498 group
generate wires of its levels (renamed ``trial_generate_N``), so neither ABC pass can fold the tree. Keeping the
propagate wires as well added about 1,300 buffers for 0.2 ns more. The hook stops with an error if it does not find
exactly the expected adder.

.. list-table:: Whole-design synthesis of RTL 3bcf84e, zero wire load, ideal clock, ss
   :header-rows: 1

   * - figure
     - without the hook (r6)
     - with the hook
   * - ``carry_in`` to the accumulator
     - 7.877 ns, about 50 cells
     - 4.778 ns, 27 cells
   * - lanes: ``shift_signal``, divider quotient, ``low_product``
     - 7.21, 8.67, 8.33 ns
     - 7.21, 8.67, 8.33 ns
   * - cells
     - 177,664
     - 178,486
   * - logic area
     - 1,163,336 um2
     - 1,166,958 um2

Taken through the tree stage at 2 threads, setup went from -0.155 ns (TNS -0.894 ns, r6) to -0.087 ns (TNS
-0.263 ns), and the residual unit left the table of failing units. Its RTL comparison (``signoff --only rtl``)
passed every comparison item, with 594 of 45,565 points on random cycles, none of them in the residual unit. The
lanes' own wide adders carry the same early-pass ripple (the divider from 18 to 44 gate levels, the multiplier from
23 to 36, each unit alone), and the hook does not touch them. Global route, bench and gate-level runs were not run on
this synthesis.

A block for the multipliers' final adders (each of the 24 partial products of ``toa_mul`` split by ``maccmap`` into
its carry-save array and final adder, the final adder mapped as the residual's) gave these figures at zero wire load:

.. list-table:: Whole-design synthesis, zero wire load, ideal clock, ss (ns)
   :header-rows: 1

   * - figure
     - residual hook only
     - with the multiplier block
   * - ``u_mul0`` high product
     - 9.27
     - 8.33
   * - ``u_model_mul`` low product
     - 8.33
     - 7.34
   * - cells
     - 178,486
     - 181,189
   * - logic area (um2)
     - 1,166,958
     - 1,188,082

It was taken out again: with it the placement check in CI read a starting utilization of 47.1%, outside the
specification's 46% within one point (``scripts/check_placement.tcl``), and the outline stays. A block for the
divider's 24 trial subtractions cost 8,215 cells for paths that are not the divider's worst, and was not kept
either. The lanes' worst paths otherwise differ: the normalizing shift runs through wide reductions and no adder,
and the divider's quotient is a control fan-out from ``phase[5]``.
