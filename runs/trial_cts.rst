Trial clock tree
================

A stock tree (``clock_tree_synthesis`` from the ``clk`` port at the southwest corner, no designed trunk) was built
on a copy of the placed database of the divider run (RTL of commit 0639a44, flow of commit fa3471c without the
port-register move, ``make cts-trial``). Insertion delay at ss is measured from the clock port to each register's
clock pin, grouped by the floorplan's regions, against the specification's 3.5 ns and 0.7 ns.

.. list-table::
   :header-rows: 1

   * - clock
     - region
     - sinks
     - min (ns)
     - mean (ns)
     - max (ns)
   * - ``clk``
     - west third
     - 6,761
     - 6.86
     - 7.53
     - 8.33
   * - ``clk``
     - column A
     - 2,862
     - 6.66
     - 7.42
     - 8.17
   * - ``clk``
     - gap
     - 2,362
     - 6.90
     - 7.35
     - 8.01
   * - ``clk``
     - column B
     - 1,770
     - 7.00
     - 7.35
     - 8.18
   * - ``clk``
     - east edge
     - 241
     - 7.33
     - 7.45
     - 7.52
   * - ``ring_clk``
     - west third
     - 146
     - 1.26
     - 1.27
     - 1.28

The stock tree misses both limits: insertion 6.7 to 8.3 ns against 3.5 ns, and a spread of 1.67 ns over the
``clk`` registers against 0.7 ns. Even the west third next to the clock pin starts at 6.9 ns, so the length of the
trunk to the east is not the main cause. The tree builder balances each of the ten clock gates' subtrees on its own
and stacks levels behind them, and the setup skew against a lane's clock gate reached 4.6 ns. The trial's setup
slack was -6.84 ns and its hold slack -1.33 ns, both before any repair.

What follows: the designed trunk of the specification (buffered met3/met4 trunk from the corner, regional taps
padded to the longest branch, the tree builder only below the taps, clock gates placed at their regions' taps) is
needed before the clock tree can be judged. The SRAM clock pins were not separated from the register leaves in this
trial. This record covers finding R9 only as far as showing that the stock tree does not meet it.
