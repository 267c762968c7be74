Clock wires: resistance on sign-off's extraction, and a trial on met5
=====================================================================

These probes look for the last 40 ps of clock insertion that run rel3 misses (3.540 ns against 3.5 ns,
runs/rel3.rst). They ran on rel3's databases (commit c2c3bbc, whose tree is also main's tree at 8990025) beside run
rel4, with scratch scripts that are not part of the flow, on 2 threads. Every figure is at ss.

Where the latest sinks lose time
--------------------------------

On rel3's ``final.odb`` with sign-off's ss parasitics, 192 clock pins arrive after 3.5 ns and 936 after 3.45 ns. All
of them sit behind a clock gate clone (``sdlclkp_4``) and its one ``clkbuf_16`` leaf, in whole leaves of 10 to 20
registers, under taps in several regions (``clock_tap_2_1_2_4``, ``2_1_3_*``, ``3_0_1_*``, ``1_2_2_*``, ``0_3_2_0``). The
latest path::

    clk (in)                    0.155   the SDC's buf_4 into 42 fF
    clock_trunk_0_driver        0.301
    clock_trunk_1 (pair)        0.061 wire + 0.296
    clock_branch_2 (pair)       0.174 wire + 0.402   input slew 0.651 ns
    clock_branch_2_1 (pair)     0.223 wire + 0.399   input slew 0.748 ns
    clock_branch_2_1_2          0.093 wire + 0.398   input slew 0.467 ns
    clock_tap_2_1_2_4           0.032 wire + 0.285
    gate clone_134              0.372
    clock_leaf_465_driver       0.336                20 registers, 97 fF
    register clock pin          3.540

Across the 1,179 leaves, the latest leaves reach their gate at 2.77 to 2.83 ns against a median of 2.68 ns; the gate
takes 0.35 to 0.39 ns and the leaf 0.27 to 0.35 ns (20 registers about 0.33 ns, 10 about 0.29 ns). Splitting a late
leaf in two would gain about 0.04 ns at the leaf and lose about 0.01 ns at its gate.

Resistance of the trunk on sign-off's extraction
------------------------------------------------

Sign-off extracts with the kit's OpenRCX rules (``rules.openrcx.sky130A.max.calibre`` at ss), whose resistance table
for met3 and met4 holds one width (0.3 um) and one value, 0.232 ohm/um. On rel3's extraction a two-pin met4 net of
518 um (``g_lane[1].u_lane/_05013_``) has 120.4 ohm in its long segment, 0.232 ohm/um. The trunk and the first two
H-tree levels are drawn at 0.6 um under the rule ``clock_trunk``, and the probe gave that rule 0.3 um on the same
routed wires and extracted again: ``clock_trunk_1`` read 461.5 ohm both times, and its wire capacitance 0.253 pF at
0.6 um and 0.258 pF at 0.3 um. The extraction therefore gives the double width no resistance back; the rule's
wider spacing is what lowers the trunk's capacitance (0.19 fF/um against 0.22 to 0.24 fF/um on plain met3 and met4
nets). The flow's estimate (``flow/wire_rc.tcl``) prices met3 at 0.13 ohm/um, so the global route reads the tree
earlier than the extraction does (3.487 ns against 3.540 ns on the same tree).

The clock on met5: a global-route trial, not adopted
----------------------------------------------------

The kit's rules give met5 0.024 ohm/um, a tenth of met3 and met4. Four global routes of rel3's ``cts.odb`` were
timed on global-route parasitics (all clock pins of ``clk``, SRAM pins included), each with 50 overflow rounds:

.. list-table::
   :header-rows: 1

   * - clock layers in the global route
     - latest (ns)
     - mean (ns)
     - skew (ns)
     - setup WNS before repair (ns)
     - overflow
   * - met3 to met4 (the flow's)
     - 3.487
     - 3.280
     - 0.610
     - -1.877
     - 0
   * - met3 to met5
     - 3.441
     - 3.274
     - 0.568
     - -1.349
     - 0
   * - met3 to met5, the trunk rule with met5
     - 3.441
     - 3.274
     - 0.568
     - -1.349
     - 0
   * - met4 to met5, the trunk rule with met5 (met5 priced at 0.024 ohm/um)
     - 3.198
     - 3.025
     - 0.554
     - -1.389
     - 0

With met3 open, the router left the trunk and the arms on met3 and met4 and took 504 signal nets to met5 instead,
though their range ended at met4; with met3 closed to the clock, the trunk and arms went to met5 and 470 data nets
with them. The requirements keep every signal on met1 to met4 and give met4 and met5 to the power grid
(the requirements, section Clocks, modes and floorplan; the specification, section Power grid), and the project's
placement check holds the flow to that, so the clock stays on
met1 to met4 and this trial is recorded only as what met5 would buy: about 0.29 ns of insertion on global-route
parasitics.

Tree-stage probes on rel4's placement
-------------------------------------

These probes ask whether a change of cells or branching in the H-tree buys the missing 40 ps. Each one builds the
flow's tree (``flow/clock_groups.tcl`` and ``flow/clock_trunk.tcl`` with one setting changed, in a scratch copy of
commit 2054d3f) on run rel4's ``detail_place.odb`` and times it at ss on placement parasitics, once with the flow's
clock wire RC and once with an extraction-like clock RC (0.232 ohm/um, the kit's OpenRCX value for met3 and met4,
and 0.22 fF/um). They ran on 3 threads beside run rel5 and are not part of the flow. On the unchanged tree the
extraction-like figure (3.565 ns) lies 25 ps above rel4's extracted 3.540 ns, so it ranks changes but is not a
sign-off figure. The timing counts every register clock pin of ``clk`` and both clock pins of each SRAM.

.. list-table::
   :header-rows: 1

   * - change
     - reason tried
     - flow RC: latest, skew (ns)
     - extraction-like RC: latest, skew (ns)
   * - none (main's tree)
     - reference
     - 3.475, 0.571
     - 3.565, 0.570
   * - the first two H-tree levels as ``clkbuf_16`` pairs (7.5 fF inputs), two trunk stages
     - each node carries eight ``clkinv_16`` inputs (0.31 pF), which slows the arms' far ends to 0.65 to 0.75 ns of
       slew
     - 3.731, 0.613
     - 3.758, 0.609
   * - the first H-tree level as ``clkbuf_16`` pairs, three trunk stages for the inverter count
     - as above, one level
     - 3.600, 0.570
     - 3.650, 0.568
   * - twins on the first level only
     - halves the load on the first level's arms
     - 3.536, 0.563
     - 3.603, 0.560
   * - three ``clkinv_16`` on the trunk's last net, at the point of equal load
     - the trunk's last net carries 0.25 pF of wire and the root's eight inputs
     - 3.385, 0.572
     - 3.525, 0.572
   * - four ``clkinv_16`` there (the trunk of commit 67ab1c0 without its node move)
     - as above
     - 3.374, 0.573
     - 3.536, 0.572
   * - three ``clkinv_16`` at the trunk's midpoint
     - the equal-load point leaves 1,970 um of wire after the stage, whose resistance slows the root's inputs
     - 3.439, 0.571
     - 3.539, 0.570
   * - four ``clkinv_16`` at the trunk's midpoint
     - as above
     - 3.441, 0.571
     - 3.546, 0.570
   * - last-level quarters cut in two above 20 heads (32 in main)
     - the latest taps hang on single last-level inverters with seven to nine taps
     - 3.570, 0.666
     - 3.665, 0.670
   * - the same above 16 heads
     - as above
     - 3.570, 0.666
     - 3.665, 0.670

A ``clkbuf_16`` takes 0.15 to 0.25 ns more than a ``clkinv_16`` at these loads, which outweighs what its small input
saves upstream. Stronger trunk stages take 0.09 to 0.10 ns off the trunk on the flow's RC, but with the
extraction's resistance the root's inputs slow down and the whole gain is 0.02 to 0.04 ns. More cuts at the last
level load the arms above them with more ``clkinv_16`` inputs and make the latest sinks 0.1 ns later. None of the
changes gains 40 ps with margin on the extraction-like RC, so none goes into the flow.

Wire width on sign-off's extraction
-----------------------------------

The kit's OpenRCX rules hold one width for met3 and met4 (0.3 um) in their resistance and capacitance tables, so
sign-off's extraction gives the trunk rule's 0.6 um wires the resistance of 0.3 um wires and no capacitance for
the extra width. Whether that makes rel4's 3.540 ns pessimistic was probed on rel4's ``final.odb`` with copies of
sign-off's ss SPEF in which the 22 nets under the rule were changed by a scratch script (wire resistors between
internal nodes of those nets, not the via and pin resistors, halved; each net's capacitance raised by 0.3 um of
extra width times the kit's Magic overlap capacitance along the length that its halved resistors stand for) and
``scripts/check_clock.tcl`` read each copy:

.. list-table::
   :header-rows: 1

   * - SPEF
     - latest (ns)
     - skew (ns)
   * - sign-off's, as extracted
     - 3.540
     - 0.654
   * - every resistor of the 22 nets halved, capacitance as extracted
     - 3.315
     - 0.638
   * - wire resistors halved, plus the kit's nominal met3-over-met2 overlap (86.19 aF/um2)
     - 3.482
     - 0.650
   * - wire resistors halved, plus the kit's high-capacitance met4-over-met3 overlap (191 aF/um2)
     - 3.666
     - 0.669

The wider wire's added capacitance takes back most or all of what its lower resistance gives, depending on how much
metal lies below the trunk, so the extraction's single width does not show that the tree meets 3.5 ns. The figure
of record stays sign-off's extraction as it is, and no open item is put down to the tool.
