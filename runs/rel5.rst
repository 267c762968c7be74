Run rel5: a release run of both revisions at 2054d3f
====================================================

Run rel5 is ``make signoff`` on commit 2054d3f in a clean clone (``/var/cache/toa/rel5``), with every OpenROAD stage
of the base on 12 threads, the ECO's stages on 8 and the sign-off runs at the Makefile's core counts. It is rel4's
flow with one change: the ECO gives the nets of cells whose resize its move limit undoes repeaters along their
routes (8990025); and the open-items rows that rel4 left stale are gone. Nothing in the clone was changed while it
ran. Beside it ran, in other folders: tree-stage clock probes on 3 threads (runs/clock_layers.rst), and from
22:20 to 23:59 UTC ``signoff run --release -j 3`` on rel4's base layout with 2054d3f's configuration (below).
Every figure is at ss unless a corner is named.

.. list-table:: Timeline of run rel5 (UTC, 2026-12-26 and 27)
   :header-rows: 1

   * - time
     - event
   * - 21:12:23
     - ``make signoff`` from a clean clone of 2054d3f
   * - 00:42:38
     - base layout done (3 h 30 min); base sign-off starts (``-j 6 --record``) beside the ECO stages (8 threads)
   * - 02:06
     - base sign-off done: **SIGNOFF PASS** (84 minutes)
   * - 02:10 to 02:19
     - ``make handoff REVISION=base`` in the clone (2 threads), on the base sign-off's parasitics
   * - 03:15:35
     - ECO stages done (2 h 33 min); ECO sign-off starts (``-j 12 --record``)
   * - about 04:48
     - ECO sign-off done: **SIGNOFF PASS** (29 checks, 92 minutes); ``make checks`` and ``make checks-eco`` start,
       and were still running when this record was written

Stages
------

.. list-table:: Stage times of run rel5 (12 threads; rel4 for comparison)
   :header-rows: 1

   * - stage
     - rel5 (s)
     - rel4 (s)
   * - synthesis
     - 165
     - 200
   * - floorplan, pins, taps, grid, scan replacement
     - 40
     - 39
   * - global placement and scan stitching
     - 253
     - 298
   * - repair
     - 561
     - 659
   * - detailed placement
     - 48
     - 61
   * - clock tree
     - 230
     - 287
   * - global route with two repair rounds
     - 3,175
     - 3,908
   * - detailed route with antenna rounds
     - 4,266 (beside a 3-core sign-off)
     - 3,746
   * - post-route repair, shift repair, route, two settle rounds and a second route
     - 3,773 (beside the same)
     - 2,883
   * - fill and GDS
     - 104
     - 84

The base's stages repeat rel4 bit for bit: ``synth.v``, ``droute.odb`` and ``final.odb`` have the same checksums as
rel4's, and ``final.gds`` differs only in the dates of its library and cell headers (a hash with those dates zeroed
is the same). Every stage log line that carries a figure is the same as rel4's: the tree stage read 3.471 ns and
0.556 ns (setup -0.174 ns), global route ended at -0.564 ns, and the post-route stage's two settle rounds read the
same as rel4's (runs/rel4.rst). 8990025 touches the base's post-route stage only where a resize is undone, which
this post-route stage never does.

Sign-off of the base
--------------------

``signoff run -j 6 --record signoff/toa_engine.toml`` on ``final.odb`` (00:42:38 to about 02:06 UTC)::

    PASS  electrical   19 of 19 items passed, 2742 s
    PASS  slack        48 of 48 items passed, 2749 s
    PASS  drc          3 of 3 items passed, 5020 s
    figures: ... power_mw=180.54 period_ns=12.195 setup_slack_ns=0.077341 hold_slack_ns=0.028765 ...
    SIGNOFF PASS toa_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The base revision is signed off within one uninterrupted ``make signoff`` from a clean checkout. Its figures equal
rel4's: setup +0.077 ns at ss, hold +0.029 ns, no transition or capacitance miss, DRC, LVS, routing and antennas
pass, power 180.5 mW, IR drop 0.58% and 0.57%. ``lock`` is not applicable in the clone, which has no locked limits
beside it, and ``record`` because the run writes runs/signoff.csv (``--record``).

``make handoff REVISION=base`` on the base sign-off's parasitics took 587 s; every view passed its checks and every
figure equals rel4's (doc/integration.rst).

Release check of the base
-------------------------

``signoff run --release -j 3`` with 2054d3f's configuration, from a checkout beside the locked limits with
``build/flow`` and ``build/sram`` linked to rel4's, ran from 22:20 to 23:59 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS toa_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report lists the SHA-256 of every input: ``final.odb`` (48cbd658...) and ``synth.v`` (92fa36f8...) are rel5's,
and its ``final.gds`` is rel4's, which equals rel5's but for the header dates. The release bars therefore pass on
the base layout that rel5 built; the run did not read rel5's GDS file itself.

ECO revision
------------

The ECO stages ran inside ``make signoff`` from 00:42 UTC at 8 threads, beside the base's sign-off, on rel5's
``final.odb`` extracted with the kit's rules: shift 649 s, functional 424 s, route with two settle rounds and a
route after each 8,082 s, GDS 23 s (2 h 33 min; rel4's 99 minutes, with the same rounds; the stages shared the
machine with the base's sign-off for 84 minutes instead of 63, and their route logs were not compared for where
the time went). The functional session read rel4's figures (98 nets over their limits, 43 repeated with 59 buffers),
its legalization again undid the resize of ``gain10048`` and of one cell in ``g_lane[3]``, and 8990025 then
repeated both cells' nets along their routes::

    flow: 2 resized cells find no site within 7 um across and 3 um up or down, size and place restored
    flow: g_lane\[3\].u_lane/square_ds\[3\] (373 um routed) of restored g_lane\[3\].u_lane/u_square_ds/_1339_ repeated with 2 buffers
    flow: net10038 (512 um routed) of restored gain10048 repeated with 2 buffers
    flow: 2 nets of restored cells repeated with 4 buffers, legalized

The first settle round read 56 slew pins on the ECO's extraction and left none; the second read none, and its
repair (whose slew margin is tighter than the limit) still added 7 buffers, so the stage routed a third time. Each
route's antenna rounds inserted diodes (9; 31 and 1; 1 and 1) and ended with no router violation.
``scripts/check_eco.tcl``::

    check_eco: hold buffers           5     50.0
    check_eco: antenna diodes        43    107.6
    check_eco: other added          223   3816.2
    check_eco: resized              120
    check_eco: moved                 57  (longest 7.78 um, gain8112)
    check_eco: removed                0
    check_eco: touched 391 of 210468 instances, 0.19% (limit 4.0%)
    check_eco: PASS

Sign-off of the ECO
-------------------

``signoff run -j 12 --record signoff/toa_engine_eco.toml`` on ``eco.odb`` from 03:16 UTC::

    PASS  frozen       6 of 6 items passed, 683 s
    PASS  antenna      1 of 1 items passed, 946 s
    PASS  electrical   19 of 19 items passed, 2233 s
    PASS  slack        48 of 48 items passed, 2240 s
    PASS  lvs          10 of 10 items passed, 3310 s
    PASS  drc          3 of 3 items passed, 5548 s
    figures: ... power_mw=180.7 period_ns=12.195 setup_slack_ns=0.061062 hold_slack_ns=0.012564 ... cells_touched=420
    SIGNOFF PASS toa_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The ECO revision is signed off within the same uninterrupted ``make signoff``: setup +0.061 ns at ss, hold with
60 ps +0.013 ns, no pin over 1.0 ns at any corner in either mode (``net10038``, rel4's open net, now carries the two
repeaters of 8990025), no antenna net, power 180.7 mW. Sign-off's ``cells_touched`` (420) counts added, resized
and moved cells, antenna diodes among them; ``check_eco.tcl`` counts instances (391).

The project's own checks
------------------------

``make checks`` on the base ran while this record was written: ``check_clock.tcl`` on sign-off's ss parasitics fails
on insertion as on rel4::

    check_clock: all           14376   2.886   3.313   3.540
    check_clock: insertion 3.540 ns (limit 3.5), skew 0.654 ns (limit 0.7)

The other own checks of both revisions had not reported when this record was written and are not recorded here.

What the run decides
--------------------

Run rel5 gives SIGNOFF PASS for both revisions within one uninterrupted ``make signoff`` from a clean checkout,
the first run to do so, and the release bars pass on the same base layout. The ECO's repeaters on the nets of
restored cells (8990025) clear rel4's last electrical miss. What stays open: ``signoff run --release`` on the ECO
revision (not yet run), the own checks of this run (still running at this record), and the clock insertion,
3.540 ns on the base against 3.5 ns (runs/clock_layers.rst).
