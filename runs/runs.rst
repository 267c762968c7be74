Runs
====

Each row is a run of the flow on the full RTL at ss with 5% OCV, ideal clocks unless a tree is named, and
placement or global-route parasitics. Area counts cells, taps and SRAMs. Figures rest on the SRAM's typical view.

.. list-table::
   :header-rows: 1
   :widths: 24 16 9 10 8 9 7 17

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - first placement (``first_placement``)
     - detailed placement
     - -2.55
     - -573.1
     - not run
     - not run
     - not run
     - 3,578,372 (53%)
   * - same, stock trial tree
     - trial clock tree
     - -6.90
     - -2,254.3
     - -1.33
     - not run
     - not run
     -
   * - divider run (RTL 0639a44, flow fa3471c less the register move)
     - detailed placement
     - -0.69
     - -7.89
     - not run
     - not run
     - not run
     - 3.6 mm2 cells and SRAMs (about 53%)
   * - same, stock trial tree
     - trial clock tree
     - -6.84
     - -1,797.6
     - -1.33
     - not run
     - not run
     -
   * - same, trial global route
     - global route, not finished
     -
     -
     -
     - overflow, still in extra iterations
     - not run
     -
   * - port registers beside pins (RTL 0639a44, flow fa3471c)
     - detailed placement
     - -1.59
     - -17.63
     - not run
     - not run
     - not run
     - as above
