Amplitude divider at placement
==============================

The first placement (RTL of commit d751ad4) missed setup at ss by 2.55 ns, and every lane's worst path lay inside
``toa_divider``::

    g_lane[3].u_lane  -2.550  118  g_lane[3].u_lane/u_solve/u_amp_divider/remainder[0]$_DFFE_PP_/Q -> .../remainder[31]$_DFFE_PP_/D

The divider retired two quotient bits a cycle as two restoring steps in series, each a 42-bit subtraction and a
select, about 65 gates and 13.4 ns. Commit 0639a44 compares the shifted remainder with one, two and three times the
divisor side by side, with the multiples registered at the start. It gives the same digits, passes the bench's
twelve runs and the lane's own vector sets, and adds about 2,100 cells a lane.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - worst unit path
   * - first placement
     - -2.55
     - -573.1
     - lane 3, amplitude divider
   * - divider run, after repair
     - -0.51
     - -2.81
     -
   * - divider run, detailed placement
     - -0.69
     - -7.89
     - lane 3, new delay to ``tmpl_addr[8]``

The remaining misses are the delay update into the template address in the four lanes (-0.33 to -0.69 ns), the
``scan_en`` port into the scan-enable tree (-0.12 ns; in functional mode sign-off holds ``scan_en`` at 0), and the
quality engine's 104-bit accumulate in the residual unit (-0.02 ns). The run is at ideal clocks with placement
parasitics.
