SRAM port registers beside their pins
=====================================

The placement check on the divider run's stitched database failed on 199 findings: 144 SRAM read capture
registers lay more than 100 um from their data pins (up to about 1.9 mm), and 55 port-1 address registers lay away
from the address pin corner (up to 2.2 mm)::

    check_placement: FAIL u_raw_mem/dout1[6] capture register u_interp/raw_data\[6\]$_DFF_P_ lies 178 um from the pin
    check_placement: FAIL u_win_mem_3/addr1[8] register g_lane\[3\].u_lane/win_addr\[8\]$_DFFE_PN0P_ lies 2208 um from the address pin corner

The placer pulls these registers toward the logic that they feed or that feeds them. Global placement now moves
each of them just outside its macro's halo, beside its pin (the address registers beside the ``addr1[8:2]`` pins on
the right edge), and detailed placement legalizes them (commit fa3471c, 351 registers). The placement check then
passes: starting utilization 46.6%, SRAM columns and orientations, keep-outs, pin sides, routing layers, 14,114
flops on nine chains, 288 capture registers and 63 port-1 address registers. ``signoff --early`` on the same
database passes lock, constrained, exceptions, sdc and the tap rule.

The move costs setup. The template address of the odd lanes is read on port 1, so the path from the new delay to
the template address register now runs to the macro's corner:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - divider run, registers where the placer put them
     - -0.69
     - -7.89
     - lane 3 ``u_step_divider/quotient[9]`` to ``tmpl_addr[8]``
   * - registers beside their pins
     - -1.59
     - -17.63
     - lane 3 ``u_solve/numer_step_negative`` to ``tmpl_addr[8]``

The delay update feeds the template address in the same cycle, within the schedule's S = 14. Closing this path
needs an RTL change that registers the new delay near the solve and leaves one cycle of wire to the corner, inside
the solve's cycle plan; it is not made yet. Both runs are at detailed placement on ideal clocks with placement
parasitics.
