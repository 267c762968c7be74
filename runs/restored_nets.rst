ECO trial t5: repeaters on the nets of cells whose resize is undone
===================================================================

Run rel3's ECO missed the 1.0 ns transition bar on one net at sign-off: 9 pins at 1.064 ns at ss in both modes,
all on ``net10038``, driven by the ``buf_2`` ``gain10048`` into 7 pins over 419 um and 537 um of wire
(runs/rel3.rst). The functional step had sized the driver up, and ``legalize_changed`` had put its old size back
because the larger cell found no site within 7 um and one row; the settle step did the same. Commit 8990025 gives
such a cell's output nets of at least 200 um of routed wire ``buf_8`` repeaters along their routes, split at half
the wire, legalized with every other cell locked (``repeat_restored_nets`` in ``flow/routed_repair.tcl``).

Trial t5 ran the ECO's functional step, route, two settle rounds and ``scripts/check_eco.tcl`` from rel3's
``eco_shift.odb`` with main's scripts at 8990025 (which also hold 5e06773's detour guides and the two settle rounds,
and ad75643's further diode round), in a separate folder on 3 threads, beside run rel4: functional step 13:41 to
13:47 UTC, route and settle to 16:28 (2 h 40 min). Sign-off then ran its timing checks only
(``signoff run --only electrical,slack -j 3``) on the trial's ``eco.odb``.

The step's lines::

    flow: 2 resized cells find no site within 7 um across and 3 um up or down, size and place restored
    flow: g_lane\[3\].u_lane/square_ds\[3\] (373 um routed) of restored g_lane\[3\].u_lane/u_square_ds/_1339_ repeated with 2 buffers
    flow: net10038 (512 um routed) of restored gain10048 repeated with 2 buffers
    flow: 2 nets of restored cells repeated with 4 buffers, legalized

    repair: settle_before slew violators 56, capacitance violators 0      (round 1)
    repair: settle_before slew violators 6, capacitance violators 0       (round 2, 2 nets)
    repair: settle_after slew violators 0, capacitance violators 0        (round 2)

    check_eco: hold buffers           5     50.0
    check_eco: antenna diodes        44    110.1
    check_eco: resized              123
    check_eco: moved                 57  (longest 7.78 um, gain8112)
    check_eco: touched 399 of 210468 instances, 0.19% (limit 4.0%)
    check_eco: PASS

Sign-off's lines::

    FAIL  electrical   19 of 20 items passed, 1138 s
            fail pending/*: nothing fails under the pending row toa_engine_eco:electrical: remove the row
    PASS  slack        48 of 48 items passed, 1139 s
    figures: period_ns=12.195 setup_slack_ns=0.069459 hold_slack_ns=0.012699

Every transition, capacitance and fanout item passes at every corner in both modes, so the only miss is the pending
row itself, which described rel3. The settle steps restored two other cells in both rounds
(``g_lane[0].u_lane/u_solve/_12969_`` and ``g_lane[0].u_lane/_10617_``), whose nets are shorter than 200 um and were
not repeated; sign-off finds no miss on them.

.. list-table:: rel3's ECO against trial t5 (ss; hold with the ECO's 60 ps)
   :header-rows: 1

   * - figure
     - rel3's ECO (c2c3bbc)
     - trial t5 (8990025)
   * - pins over 1.0 ns at ss
     - 9 (1.064 ns, net10038)
     - 0
   * - capacitance misses
     - 2 SRAM outputs (90.4 and 70.6 fF)
     - 0
   * - setup WNS (ns)
     - +0.066
     - +0.069
   * - hold WNS (ns)
     - +0.012
     - +0.013
   * - instances touched
     - 435 (0.21%)
     - 399 (0.19%)
   * - longest move (um)
     - 7.78
     - 7.78

What was not run on the trial: sign-off's other checks (DRC, LVS, routing, frozen, equivalence, power, IR), so the
trial is evidence for the timing and electrical items only. The pending row ``toa_engine_eco:electrical`` is removed
on the strength of it; the next release run judges it in full.
