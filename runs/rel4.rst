Run rel4: a release run of both revisions at 27ada5d
====================================================

Run rel4 is ``make signoff`` on commit 27ada5d in a clean clone (``/var/cache/toa/rel4``), with every OpenROAD stage
of the base on 12 threads, the ECO's stages on 8 and the sign-off runs at the Makefile's core counts. It is rel3's
flow with three changes: short detoured nets routed again within their pins' box and two settle rounds (5e06773),
and a further diode round for nets that fail an antenna rule only on met3 (ad75643). Nothing in the clone was
changed while it ran. Trials ran in other folders beside it on 2 and 3 threads (runs/restored_nets.rst,
runs/clock_layers.rst). Every figure is at ss unless a corner is named.

.. list-table:: Timeline of run rel4 (UTC, 2026-12-26)
   :header-rows: 1

   * - time
     - event
   * - 13:38:33
     - ``make signoff`` from a clean clone of 27ada5d
   * - 17:01:19
     - base layout done (3 h 23 min); base sign-off starts (``-j 6 --record``) beside the ECO stages (8 threads)
   * - 18:04:43
     - base sign-off done (SIGNOFF FAIL on a stale pending row only, 63 minutes)
   * - 18:14 to 18:21
     - ``make handoff REVISION=base`` in the clone (2 threads), on the base sign-off's parasitics
   * - 18:39:55
     - ECO stages done (99 minutes); ECO sign-off starts (``-j 12 --record``)
   * - 19:37:46
     - ECO sign-off done (SIGNOFF FAIL on a stale pending row; electrical open, 58 minutes); ``make checks`` and
       ``make checks-eco``
   * - 19:45:16
     - ``make signoff`` ends, 9,837 s after the layout and 6 h 07 min after its start, with exit code 2: the clock
       check fails on both revisions
   * - 19:47 to 19:56
     - ``make handoff REVISION=eco`` in the clone (4 threads), on the ECO sign-off's parasitics

Stages
------

.. list-table:: Stage times of run rel4 (12 threads; rel3 for comparison)
   :header-rows: 1

   * - stage
     - rel4 (s)
     - rel3 (s)
   * - synthesis
     - 200
     - 189
   * - floorplan, pins, taps, grid, scan replacement
     - 39
     - 36
   * - global placement and scan stitching
     - 298
     - 266
   * - repair
     - 659
     - 673
   * - detailed placement
     - 61
     - 52
   * - clock tree
     - 287
     - 254
   * - global route with two repair rounds
     - 3,908 (beside trials of 2 and 3 threads)
     - 3,655
   * - detailed route with antenna rounds
     - 3,746 (beside a 3-thread trial)
     - 4,281
   * - post-route repair, shift repair, route, two settle rounds and a second route
     - 2,883
     - 2,543
   * - fill and GDS
     - 84
     - 91

Up to the detailed route the run repeats rel3 figure for figure, as the scripts there are the same: the tree stage
read 3.471 ns and 0.556 ns (setup -0.174 ns), global route ended at -0.564 ns (TNS -14.888 ns) with 184 slew and
capacitance pins. The post-route stage's repair found the two SRAM outputs among 17 nets over their limits on their
routes (3 of them detoured) and routed them again within the box round their pins::

    flow: 17 nets over their limits on their routes, 3 of them detoured
    flow: guided 1 detoured nets within their pins' box, 0 detours round an SRAM kept
    flow: freed 2 detoured nets for a route within the box round their pins

The first settle round read setup +0.081 ns, 10 slew pins on one net and one capacitance pin, repeated that net with
two ``buf_12`` and left none; the second round found nothing to change::

    repair: settle_before slew violators 10, capacitance violators 1
    repair: settle_after slew violators 0, capacitance violators 0
    repair: settle_before slew violators 0, capacitance violators 0     (round 2)
    route_settle: round 2: the routed result needs no change

Sign-off of the base
--------------------

``signoff run -j 6 --record signoff/toa_engine.toml`` on ``final.odb`` (17:01 to 18:05 UTC): 27 checks pass, and
electrical fails only on its pending row, which had nothing left under it::

    FAIL  electrical   19 of 20 items passed, 2606 s
            fail pending/*: nothing fails under the pending row toa_engine:electrical: remove the row
    PASS  slack        48 of 48 items passed, 2611 s
    PASS  drc          3 of 3 items passed, 3803 s
    figures: ... power_mw=180.54 period_ns=12.195 setup_slack_ns=0.077341 hold_slack_ns=0.028765 ...
    SIGNOFF FAIL toa_engine (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Base revision, sign-off figures
   :header-rows: 1

   * - figure
     - rel4
     - rel3
   * - setup at ss (func)
     - +0.077 ns
     - +0.077 ns
   * - hold, recovery and removal, both modes, every corner
     - met (+0.029 ns)
     - met (+0.029 ns)
   * - pins over 1.5 ns / over capacitance
     - 0 / 0 (worst SRAM output 14.3 fF at tt against 27.56 fF)
     - 0 / the 2 SRAM outputs (90.4 and 64.0 fF at ss)
   * - DRC, LVS, routing, antennas
     - pass
     - pass
   * - power at ss, static drop on VDD and VSS
     - 180.5 mW, 0.58% and 0.57%
     - 180.6 mW, 0.58% and 0.57%
   * - clock slew at tt, port-register skew at ss
     - 118.5 ps, 0.409 ns
     - 118.5 ps, 0.409 ns

The row ``toa_engine:electrical`` is removed in 6bfb19c. A second base sign-off of rel4's ``final.odb`` with the
row removed was started beside the ECO's sign-off (3 cores, from a copy of 6bfb19c's files); the kernel ended it
for memory after seven checks, all passed. A third, ``signoff run -j 14 signoff/toa_engine.toml`` from a copy of
4c12ed0's files with ``build/flow`` and ``build/sram`` linked to the clone's (19:54 to 20:56 UTC, 61 minutes, after
``make signoff`` had ended), gave SIGNOFF PASS on rel4's ``final.odb``: 29 checks pass, electrical with 19 of 19
items and the record check against runs/signoff.csv among them. So rel4's base layout is signed off under main's open items; it was built by 27ada5d's flow, and the changes
since touch the base's stages only where a resize is undone, which rel4's post-route stage never did. ``make handoff REVISION=base`` on the base sign-off's parasitics took 417 s, every view passed its checks,
and its figures equal rel3's (doc/integration.rst).
ECO revision
------------

The ECO stages ran inside ``make signoff`` from 17:01 UTC at 8 threads, beside the base's sign-off, on rel4's
``final.odb`` extracted with the kit's rules: shift 444 s, functional 266 s, route with two settle rounds and a
route after each 5,187 s, GDS 19 s (99 minutes; rel3's, with one settle round, 75). The functional session read
rel3's figures (98 nets over their limits, 43 repeated with 59 buffers, 127 cells added, 62 resized, 32 moved), and
its legalization undid the resize of ``gain10048`` as in rel3. The settle rounds::

    repair: settle_before slew violators 47, capacitance violators 0      (round 1)
    flow: 4 resized cells find no site within 7 um across and 3 um up or down, size and place restored
    repair: settle_after slew violators 0, capacitance violators 0
    repair: settle_before slew violators 7, capacitance violators 0       (round 2)
    flow: 3 resized cells find no site within 7 um across and 3 um up or down, size and place restored
    repair: settle_after slew violators 0, capacitance violators 0

``gain10048`` is among the restored cells in both rounds. Each route's antenna rounds inserted diodes (14, 22 and 1)
and ended with no router violation. ``scripts/check_eco.tcl``::

    check_eco: hold buffers           5     50.0
    check_eco: antenna diodes        37     92.6
    check_eco: other added          220   3738.6
    check_eco: resized              121
    check_eco: moved                 57  (longest 7.78 um, gain8112)
    check_eco: touched 383 of 210468 instances, 0.18% (limit 4.0%)
    check_eco: PASS

Sign-off of the ECO
-------------------

``signoff run -j 12 --record signoff/toa_engine_eco.toml`` on ``eco.odb``, 18:39:55 to 19:37:46 UTC::

    FAIL  antenna      1 of 2 items passed, 455 s
            fail pending/*: nothing fails under the pending row toa_engine_eco:antenna: remove the row
    OPEN  electrical   17 of 19 items passed, 1922 s
            fail slew/func/ss_100C_1v60: 7 pins over; worst ANTENNA_4091/DIODE 1.067 ns (at most 1), g_lane[0].u_lane/product_y_ds[13]$_DFF_P_/SCD 1.067 ns (at most 1)
            fail slew/shift/ss_100C_1v60: 7 pins over; worst ANTENNA_4091/DIODE 1.067 ns (at most 1), ...
    PASS  slack        48 of 48 items passed, 1927 s
    PASS  drc          3 of 3 items passed, 3469 s
    figures: ... power_mw=180.71 period_ns=12.195 setup_slack_ns=0.049997 hold_slack_ns=0.012908 ... cells_touched=419
    SIGNOFF FAIL toa_engine_eco (not signed off): 27 passed; failed: antenna; open: electrical; not applicable: lock, rebuilt, levels, faults, record

No net breaks an antenna rule: the further diode round (ad75643) cleared the met3 nets of rel3, and the check fails
only on the open-items row that described them. The seven slew pins (ss only; tt and ff pass) are ``net10038``
again, the net of the restored ``gain10048``; no capacitance pin misses. Setup is met by 50 ps and hold with 60 ps
by 13 ps at every corner in both modes. DRC, LVS, routing, equivalence with the base and with the RTL, the frozen
table, the bench, the gate-level runs, power (180.7 mW) and IR drop (0.58% on VDD, 0.57% on VSS) pass.

Commit 8990025, after rel4's commit, repeats the nets of restored cells; trial t5 on rel3's ECO found no electrical
or antenna miss with it (runs/restored_nets.rst), and both ECO rows are removed from the open items (b315519).

The project's own checks
------------------------

``make checks`` and ``make checks-eco`` at the end of ``make signoff``: the four-state run, the scan shift (nine
chains, 3,608 cycles), the hold-buffer area (120 buffers, 1,201 um2, 0.06%), the placement check, ``npc_pairs.py``
and ``check_eco.tcl`` pass. ``check_clock.tcl`` on sign-off's ss parasitics fails on insertion on both revisions::

    check_clock: all           14376   2.886   3.313   3.540      (base)
    check_clock: insertion 3.540 ns (limit 3.5), skew 0.654 ns (limit 0.7)
    check_clock: all           14376   2.877   3.315   3.546      (ECO)
    check_clock: insertion 3.546 ns (limit 3.5), skew 0.669 ns (limit 0.7)

The ECO freezes the tree, and its sign-off's frozen table finds no change to it; where the 6 ps come from was not
traced (the ECO's new wires beside clock nets would change their extracted capacitance).

What the run decides
--------------------

Run rel4 ran uninterrupted in 6 h 07 min, 12 minutes longer than rel3 with the second settle rounds and side
trials during global routing. It confirms 5e06773 and ad75643 in a release run: the base has no electrical miss
and the ECO no antenna miss, and both revisions fail sign-off only on open-items rows that the run's commit still
held (removed since). What stays open: the ECO's ``net10038`` in this run (the change for it landed after the run
and has been tried only on rel3's ECO) and the clock insertion, 3.540 ns on the base against 3.5 ns
(runs/clock_layers.rst).
