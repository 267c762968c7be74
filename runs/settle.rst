Settle trials: timing the post-route and ECO repairs on their own routes
=========================================================================

The post-route stage and the ECO repair a routed database, time the nets that they change on placement estimates,
and route those nets again. Neither timed its routed result. On run rel1 (runs/rel1.rst) sign-off then found what
the stages had not seen: on the base, 45 pins at 1.628 ns on net15606, which the post-route stage had created (a
``buf_16``, ``wire15616``, that ``repair_design`` put in front of a 1.5 mm net that still carried 44 antenna diodes
along its old route); on the ECO, 64 pins over 1.0 ns and setup at -0.517 ns. The worst ECO net,
``route_repeater_16_net15658``, joins a ``buf_12`` repeater to one ``nand2_2`` and one diode whose pins span 567 um,
and sign-off's extraction gives it 584 fF through 5 kOhm (2.72 ns at the load), several times what a Steiner tree of
that span holds.

The settle step (``flow/route_settle.sh``, ``settle_routed`` in ``flow/routed_repair.tcl``) extracts the routed
database with the kit's rules and times it in the functional mode, so that every net is timed on its own route, and
repairs what misses there once more, then routes again. It was tried on rel1's own databases in a scratch folder
(``/var/cache/toa/settle_trial`` and ``/var/cache/toa/settle_base``, commit 88a1ecf's scripts, 3 threads), with
``signoff run --only slack,electrical,parasitics,corners`` on the results (``-j 3``). Sign-off's other checks were not
run on the trial layouts.

Base: rel1's ``postroute.odb``
------------------------------

.. list-table::
   :header-rows: 1

   * - view
     - setup at ss (ns)
     - pins over 1.5 ns
   * - rel1 sign-off, before the settle step
     - -0.013
     - 45 (net15606, 1.628 ns)
   * - settle step on its own extraction, before repair
     - -0.005
     - 45
   * - settle step after repair, changed nets estimated
     - +0.026
     - 0
   * - own extraction of the result, after the second route
     - -0.005
     - 0
   * - sign-off of the result (finish and GDS from it)
     - -0.013 (1 of 38,677 endpoints)
     - 0: every electrical item passes at every corner in both modes

The settle step repeated net15606 along its route with one ``buf_12``, added 6 hold buffers for its 30 ps margin,
and resized one gate on the setup path; that gate found no site within 7 um and a row, so legalization gave it its
old size back, and the setup endpoint kept its -0.013 ns. The miss is the path from
``g_lane[3].u_lane/point_weight[2]`` to ``sum_g[34]``: its capture flop's clock arrives 0.477 ns before the launch
flop's (2.980 against 3.457 ns on the stage's extraction), and 6.1 ns of its 10.5 ns run through the select
buffer trees of lane 3. The second route took 62 minutes at 3 threads; hold at ff read +0.029 ns on the stage's
extraction and +0.019 ns at sign-off.

ECO: rel1's ``eco.odb``
-----------------------

.. list-table::
   :header-rows: 1

   * - view
     - setup at ss (ns)
     - pins over 1.0 ns at ss
     - capacitance
   * - rel1 sign-off, before the settle step
     - -0.517 (14 endpoints, all from ``g_lane[0].u_lane/product_y[5]``)
     - 64 (worst 2.72 ns), 7 at tt, 4 at ff
     - 1 pin (124.7 fF)
   * - settle step on its own extraction, before repair
     - -0.519
     - 62
     - 1 pin
   * - settle step after repair, changed nets estimated
     - +0.016
     - 4 (over the 0.9 ns of its 10% margin)
     - 0
   * - sign-off of the result
     - -0.008 (1 of 38,677 endpoints: the base's path)
     - 12 at ss in each mode (worst 1.071 ns, ``gain10111/A``), none at tt and ff
     - met

The settle step repeated four nets along their routes with 7 ``buf_12``, and ``repair_design`` (10% margin) inserted
77 buffers and resized 76 cells for 180 pins over 0.9 ns; the repeater net ``route_repeater_16_net15658`` was among
them. Eight resized cells found no site within 7 um and a row and kept their old size and place. The second route
took 94 minutes at 3 threads, with two antenna rounds (11 nets, then 4, then none). ``scripts/check_eco.tcl`` on the
result: 388 of 210,001 instances touched (0.18%, rel1's ECO 182), the longest move 8.70 um, 10 hold buffers
(100.1 um2); it passes. Hold with 60 ps of uncertainty is met (worst +0.009 ns at sign-off). The 12 remaining pins lie
on nets that the settle step itself changed and timed on estimates, which is why the ECO's settle step now repairs
transitions with a 20% margin (commit d6ca003); that setting has not been tried on a layout yet.

What the trials show
--------------------

On both databases the stage's own extraction of the routed layout read what sign-off read: setup within 8 ps and
the same transition misses (45 pins against 45, 62 against 64). The misses of run rel1 that the stages had not seen
came from not timing the routed result, not from the extraction. One settle round cleared the base's transition
miss and took the ECO's setup from -0.517 to -0.008 ns and its transition misses from 64 pins (2.72 ns) to 12 (1.071
ns). The base's setup miss of 13 ps on ``sum_g[34]`` of lane 3 is not repaired by the settle step.
