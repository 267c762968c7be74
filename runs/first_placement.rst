First placement of the full RTL
===============================

The full RTL was taken through ``make place`` and ``make cts-trial`` on the 3,210 x 2,140 um die, with the
functional SDC, at ss (1.60 V, 100 C) with 5% OCV, 10% on the SRAM's typical view and 0.37 ns setup
uncertainty, on ideal clocks and placement parasitics. Scan replacement and stitching were in: 13,434 scan flops
in nine chains.

Run time
--------

Two stock settings did not finish at this size and were changed.

Timing-driven global placement was still in its first rebuffering pass (``rsz::Resizer::findResizeSlacks``) after
more than 20 minutes at 170,000 cells, with a single thread busy. Global placement without it took 86 s, and
placement repair now carries the timing.

``repair_design`` then stayed at its first iteration for over 30 minutes, reducing the parasitics of the scan
enable, reset and clock-gate enable nets, each with thousands of sinks. With ``-buffer_gain 4.0`` those trees are
split first, and the whole repair (10,259 buffers in 74,830 nets) took under 5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - stock
     - now
   * - global placement
     - over 20 min, stopped
     - 86 s
   * - ``repair_design``
     - over 30 min, stopped
     - under 5 min
   * - repair stage (ports, design, setup)
     -
     - 416 s

Electrical repair
-----------------

``buffer_ports`` on its own chose ``clkdlybuf4s15_1`` for the 203 port buffers. It now takes ``buf_4``.

Synthesis leaves one ``conb_1`` for all constant pins, so the SRAMs' ``web0`` and ``wmask0`` hung on
one tie across the die::

    u_raw_mem/u_macro/web0                  1.50    4.51   -3.01 (VIOLATED)
    u_win_mem_0/u_macro/web0                1.50    4.07   -2.57 (VIOLATED)
    u_raw_mem/u_macro/wmask0[0]             1.50    1.91   -0.41 (VIOLATED)

``repair_tie_fanout`` now gives each load its own tie (302 ties). What remains are a few register outputs about
80 ps over 1.5 ns, which the margins of the final repair will take.

The stages had no dont-use list, and repair placed ``probe_p_8`` cells, whose pins lie above met4, so global
routing stopped (GRT-0029). Every stage now excludes the probe and lpflow cells.

Setup at detailed placement
---------------------------

After ``repair_timing`` on 20% of the failing endpoints, detailed placement gave::

    worst slack max -2.55
    tns max -573.06

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 10 36

   * - from
     - to
     - slack (ns)
     - endpoints
     - worst path
   * - ``g_lane[3].u_lane``
     - same
     - -2.550
     - 118
     - ``u_solve/u_amp_divider/remainder[0]`` to ``remainder[31]``
   * - ``g_lane[1].u_lane``
     - same
     - -2.207
     - 104
     - ``u_solve/det[0]`` to ``u_amp_divider/remainder[36]``
   * - ``g_lane[0].u_lane``
     - same
     - -2.068
     - 105
     - ``u_solve/u_amp_divider/remainder[0]`` to ``remainder[36]``
   * - ``g_lane[2].u_lane``
     - same
     - -1.362
     - 121
     - ``u_solve/u_amp_divider/remainder[0]`` to ``remainder[41]``
   * - ``u_residual``
     - same
     - -0.726
     - 106
     - ``state[1]`` to ``accumulator[44]``
   * - port ``scan_en``
     - ``g_lane[3].u_lane``
     - -0.149
     - 6
     - ``scan_en`` to ``u_solve/u_step_divider/remainder[9]/SCE``
   * - port ``test_mode``
     - ``u_interp``
     - -0.060
     - 1
     - ``test_mode`` to ``column_valid[3]/RESET_B`` (recovery)

The lane misses are all inside ``toa_divider``. The worst path runs about 65 gates from a remainder register back
to the remainder registers (13.4 ns arrival), that is more than one compare-and-subtract step in one cycle. Before
the repair the step divider showed the same form (``numer_amp`` to ``u_step_divider/quotient[0]``, 16.3 ns). The
residual unit's miss is a 100-bit accumulate behind a decode of its state. The scan enable and test mode misses
are their 12.195 ns bounds across fan-out trees of 13,000 sinks.

Trial clock tree
----------------

The stock tree from the southwest corner (``clkbuf_16`` root, ``clkbuf_8`` and ``clkbuf_16`` buffers) gave, at
ss:

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 15 15

   * - region of ``clk``
     - sinks
     - min (ns)
     - mean (ns)
     - max (ns)
   * - west third
     - 6,453
     - 6.91
     - 7.73
     - 8.57
   * - column A
     - 2,981
     - 7.08
     - 7.68
     - 8.67
   * - gap
     - 2,022
     - 7.23
     - 7.56
     - 8.18
   * - column B
     - 1,701
     - 7.15
     - 7.57
     - 8.44
   * - east edge
     - 159
     - 7.06
     - 7.51
     - 7.74

Regions are bounded by the column SRAMs' sides, and the SRAM clock pins count with their column.

The insertion delay is more than twice the specification's 3.5 ns in every region, also in the west third next to
the clock pin, so the trunk's length is not its main cause. The tree's levels over 13,000 sinks and the clock
port's drive are to be checked first. The setup skew
reached 5.0 ns against the lanes' clock gates. A designed trunk and leaf levels are needed, as the plan says. The
setup slack with this tree was -6.90 ns and hold -1.33 ns, and neither was repaired in the trial.

What was not run
----------------

The trial global route was still running when this record was written (it had reached the extra
iterations that remove overflow). Hold, routing and the sign-off checks were not
run. All figures rest on the SRAM's typical view and are estimates.
