Run rel1: the release run, resumed after a crash in detailed routing
=====================================================================

Run rel1 builds commit ff8555e from scratch in a clean clone (``/var/cache/toa/rel1``) with ``make signoff``, with
every OpenROAD stage on 12 threads (``FLOW_THREADS``), the ECO stages on 8 and each sign-off run on 6 cores. It
was meant as the release run of both revisions. Its detailed route crashed in the second antenna round, so the run
was resumed in the same clone at commit 6cb2e71, which changes only that round (``flow/routed_repair.tcl``); the
stages up to global route were kept by their hashes. The run is therefore not one uninterrupted ``make signoff``,
and release 1.0 is not declared on it. Every figure is at ss unless a corner is named.

Stages
------

.. list-table:: Stage times of run rel1 (12 threads)
   :header-rows: 1

   * - stage
     - time (s)
     - r7, 8 threads (s)
   * - synthesis
     - 191
     - 232
   * - floorplan, pins, taps, grid, scan replacement
     - 40
     -
   * - global placement
     - 414
     - 455
   * - repair
     - 600
     - 772
   * - detailed placement
     - 66
     - 72
   * - clock tree
     - 306
     - 333
   * - global route with two repair rounds
     - 1,538
     - 1,733
   * - detailed route with three antenna rounds (resumed)
     - 3,818
     - 5,692
   * - post-route repair, shift repair and route
     - 1,117
     - 2,943
   * - fill and GDS
     - 81
     - 81

The stages up to global route gave exactly run r9's figures at 8 threads: the tree stage read 3.471 ns insertion
and 0.556 ns skew with setup at -0.174 ns, and global route ended at -0.679 ns (TNS -16.4 ns) after two repair
rounds and the antenna diodes, with no overflow. That is past the 0.3 ns at which a detailed route should start,
but the release run takes the flow as it stands. The worst paths at global route were the lanes' own (the model
multiplier's low product in lane 1, the solve unit's normalizing shift in lanes 0, 2 and 3) and u_result's staging
register at -0.182 ns; the result registers held at the east edge took ``res_ready`` off the list.

The first detailed route cleared every router violation and its first antenna round, and then crashed in the
second round (signal 11 in ``dbWire::destroy``) on ``g_lane[0].u_lane/u_model_mul/_0029_``. That net failed again
after its first diode, so the round both placed a diode on it, which removed its wire, and lifted its guides, which
removed the wire a second time. Commit 6cb2e71 removes the wire only if one is left. The resumed route took the
antenna violations from 181 to 21, 4 and 0 in its three rounds, lifting 11 nets two layers::

    flow: lifted 1 guides of g_lane\[0\].u_lane/u_model_mul/_0029_ from met1 to met3
    [INFO ANT-0002] Found 0 net violations.
    flow: no router violation in droute_drc.rpt
    flow: droute done in 3818 s

The post-route stage read -0.035 ns at ss on its own extraction of the detailed route, far better than global
route's -0.679 ns, and repaired it to +0.093 ns with 34 new and 6 resized cells, every transition and capacitance
miss included. Its route stopped once on DRT-1231 and converged in the new session that ``flow/route_step.sh``
started::

    repair: before ss setup WNS  -0.035 ns, hold WNS   0.288 ns
    repair: after  ss setup WNS   0.093 ns, hold WNS   0.376 ns
    repair: after  ff setup WNS   4.007 ns, hold WNS   0.031 ns
    route_step: attempt 1 stopped on pins without access point, starting attempt 2
    flow: no router violation in postroute_drc.rpt

Sign-off of the base
--------------------

``make signoff`` ran ``signoff run -j 6 --record signoff/toa_engine.toml`` on ``final.odb`` from 22:36 UTC, beside
the ECO. It ended SIGNOFF FAIL after 77 minutes: 25 checks passed, among them LVS,
routing, antennas, the RTL comparison, equivalence, the gate-level runs, hold in both modes at every corner (worst
+5.7 ps), power (180.5 mW) and IR drop (0.58%, 9.31 mV), and DRC and electrical failed. Setup misses by 13 ps at ss on one endpoint, a lane's weighted sum, and 45 pins of one net
are over the 1.5 ns transition limit at ss in both modes::

    FAIL  electrical   17 of 19 items passed, 1477 s
            fail slew/func/ss_100C_1v60: 45 pins over; worst ANTENNA_5052/DIODE 1.628 ns (at most 1.5), ANTENNA_8746/DIODE 1.628 ns (at most 1.5)
    OPEN  slack        47 of 48 items passed, 1481 s
            fail setup/func/ss_100C_1v60: -0.013325 ns (at least 0), g_lane[3].u_lane/point_weight[2]$_SDFF_PN1_/Q to g_lane[3].u_lane/sum_g[34]$_SDFFCE_PP0P_/D; 1 of 38677 endpoints miss

The 45 pins are the load and the 44 antenna diodes of ``net15606``, which the ``buf_16`` ``wire15616`` drives to
one input in ``u_interp``. The post-route stage found no pin over the limit with its 10% margin, and the electrical
row had been taken out of the open items before the run on r8's evidence. Traced later (runs/settle.rst): the
post-route repair itself created ``wire15616`` in front of the net and timed it on a placement estimate, and the
stage never timed its routed result; its own extraction of the routed ``postroute.odb`` reads the same 45 pins as
sign-off. The slack row was open, so setup reads OPEN.

The DRC marker is one npc.2 spacing at (1258.64, 1369.32), on the left edge of the ``and2_0`` ``g_lane[2].u_lane/_07609_``,
which abuts the ``o21ai_0`` ``_07717_`` in its row, with decap cells in the rows above and below. The finish stage
replaces decap cells beside an ``and2_0`` with fill cells, which cleared such markers on earlier runs, but this
pair is two logic cells, which detailed placement put side by side. It is not fixed::

    FAIL  drc          3 of 4 items passed, 4596 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1258.64, 1369.32) in toa_engine

.. list-table:: Base revision, sign-off figures
   :header-rows: 1

   * - figure
     - rel1
     - r7
   * - setup at ss (func)
     - -0.013 ns, 1 endpoint
     - -0.111 ns, 17 endpoints
   * - hold, recovery and removal, both modes, every corner
     - met
     - met
   * - pins over 1.5 ns / over capacitance
     - 45 (one net) / 0
     - 0 / 1
   * - antenna nets over
     - 0
     - 1
   * - clock insertion / skew at ss, sign-off's extraction
     - 3.527 / 0.641 ns
     - 3.879 / 0.843 ns
   * - power at ss
     - 180.5 mW
     - 179.9 mW
   * - DRC, LVS, routing
     - 1 npc.2 marker, pass, pass
     - pass, pass, pass

``scripts/check_clock.tcl`` on sign-off's ss parasitics::

    check_clock: all           14376   2.886   3.326   3.527
    check_clock: insertion 3.527 ns (limit 3.5), skew 0.641 ns (limit 0.7)
    check_clock: FAIL insertion 3.527 ns over 3.5 ns

ECO revision
------------

The ECO stages read rel1's ``final.odb`` and extracted it with the kit's rules. With 60 ps of hold uncertainty the
shift session found -2 ps at ff and repaired it with 8 cells. The functional session found 755 pins over the 1.0 ns
bar and -0.005 ns of setup at ss on its own extraction; the route-following pass repeated 38 of 81 long nets with
53 buffers, ``repair_design`` took the rest, and 4 pins were left over the bar. The route stopped once on DRT-1231,
converged in a new session, and three antenna rounds took 10 nets to 0::

    repair: before_func slew violators 755, capacitance violators 0
    flow: 81 nets over their transition limit: 38 repeated with 53 buffers along their routes, 0 frozen, 0 unread, the rest left to repair_design
    repair: after_func ss setup WNS  -0.005 ns, hold WNS   0.370 ns
    repair: after_func slew violators 4, capacitance violators 0
    route_step: attempt 1 stopped on pins without access point, starting attempt 2
    flow: no router violation in eco_drc.rpt

``scripts/check_eco.tcl`` then compared ``eco.odb`` with ``final.odb``::

    check_eco: hold buffers           9     90.1
    check_eco: antenna diodes        23     57.6
    check_eco: other added          103   1798.0
    check_eco: resized               47
    check_eco: moved                 19  (longest 7.78 um, gain8113)
    check_eco: touched 182 of 210001 instances, 0.09% (limit 4.0%)
    check_eco: PASS

The ECO's sign-off started beside the base's at 23:31 UTC and was killed by the kernel's out-of-memory handler at
23:49 (16.8 GB resident), while the base's sign-off was ending and a short OpenROAD session read ``final.odb`` for
this record. Its Magic and KLayout DRC runs were left behind and were ended afterwards. Its checks up to then passed: design, bench, size, structure, coverage, equivalence with the
base, antennas, the frozen table, placement, mutants and the gate-level runs. It was run again by itself
(``signoff run -j 10 --record signoff/toa_engine_eco.toml``) after ``make signoff`` ended. ``make signoff`` now
starts the ECO's sign-off only after the base's has ended.

The rerun confirms in its effective constraints that the ECO's bars are the ones applied
(``set_clock_uncertainty -hold 0.060000 clk``, ``set_max_transition 1.000000``). It passes the RTL comparison,
equivalence with the base, the frozen table, LVS, routing, antennas, the constraint checks, power and IR drop, and
hold with 60 ps at every corner in both modes. It misses setup and the 1.0 ns bar::

    OPEN  electrical   11 of 19 items passed, 1707 s
            fail slew/func/ss_100C_1v60: 64 pins over; worst u_residual/_11859_/B 2.72 ns (at most 1), ANTENNA_7825/DIODE 2.72 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_lane[0].u_lane/product_y[5]$_DFF_P_/Q 124.7 fF (at most 102.5)
    OPEN  slack        47 of 48 items passed, 1710 s
            fail setup/func/ss_100C_1v60: -0.51743 ns (at least 0), g_lane[0].u_lane/product_y[5]$_DFF_P_/Q to g_lane[0].u_lane/sum_g[43]$_SDFFCE_PP0P_/D; 14 of 38677 endpoints miss

All 14 setup misses start at one register, whose ``sdfxtp_1`` output now drives 124.7 fF at 1.82 ns of slew into
the ``buf_4`` ``gain10050``; the base meets that path. The functional session read -0.005 ns after its repair, on
placement estimates of the nets it changed, so the routed form of this net is not what it planned. In the base the
register's output runs 212 um to ``gain10050``, then a ``buf_2``, and one antenna diode. The ECO resized
``gain10050`` to ``buf_4`` and moved it one row (2.72 um), so the net lost its wire and was routed again; routed,
it loads the register with 124.7 fF, several times what a 212 um net carries, so the new route detours. The stage
timed that net on its Steiner estimate and never on its route. The transition misses sit, as on the base, on nets
that the ECO changed and that carry antenna diodes. Traced later (runs/settle.rst): the stage's own extraction of the
routed ``eco.odb`` reads -0.519 ns and 62 pins over, as sign-off does, so the misses come from not timing the routed
result; the new settle step times it and repairs once more. The clock tree is frozen, and ``scripts/check_clock.tcl`` on the ECO's parasitics
reads 3.540 ns and 0.644 ns::

    check_clock: insertion 3.540 ns (limit 3.5), skew 0.644 ns (limit 0.7)

The rerun took 62 minutes on 10 cores and ended SIGNOFF FAIL: 26 checks passed, the frozen goals among them
(sign-off counts 188 cells touched, ``scripts/check_eco.tcl`` 182 instances), DRC failed on the base's npc.2
marker, which the ECO keeps, and setup and electrical are open::

    FAIL  drc          3 of 4 items passed, 3733 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1258.64, 1369.32) in toa_engine
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL toa_engine_eco (not signed off): 26 passed; failed: drc; open: slack, electrical; not applicable: lock, rebuilt, levels, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` with ``--record``.

Own checks
----------

``make signoff`` ended at 23:59 UTC, 5,027 s after the layout, with exit status 2. The ECO's sign-off, run again
alone, ended at 00:55 UTC. After it, ``scripts/check_clock.tcl`` on ``eco.odb`` with the ECO's parasitics failed
on the insertion as on the base (3.540 ns). ``make checks`` on the base
passed the four-state run (13,900 samples, 0 failures), the scan shift (nine chains, 3,608 cycles), the hold-buffer
share (131 buffers, 1,311 um2, 0.07% of the cell area) and the placement check (starting utilization 46.8%), and
failed the clock check on the insertion (3.527 ns). ``make checks-eco`` passed ``scripts/check_eco.tcl`` and failed
the clock check, because the killed sign-off had left no ECO parasitics to read::

    checks: FAIL: check_clock
    check_clock: FAIL cannot read .../signoff/toa_engine_eco/parasitics/ss_100C_1v60.spef
    checks-eco: FAIL: check_clock

Hand-off views
--------------

After both sign-offs, ``make handoff`` and ``make handoff REVISION=eco`` ran in the clone on 4 threads with
``HANDOFF_SPEF_DIR`` set to each revision's sign-off parasitics. They wrote and checked every view of both
revisions, in 451 s and 409 s. The func models at ss read the sign-off slacks back (-0.013 ns for the base and
-0.517 ns for the ECO), and the mean register clock arrival at ss is 2.913 ns::

    handoff: func ss setup WNS -0.013 ns, hold WNS 0.287 ns
    handoff: func ss clk mean register clock arrival 2.913 ns
    handoff: every view checked
    flow: handoff_base done in 451 s
    flow: handoff_eco done in 409 s

The integration notes still give run r8's figures from its views.
