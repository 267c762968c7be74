Run r5: registered gate enables, placement wire RC from extraction, and a global route without overflow
=======================================================================================================

Run r5 builds RTL 3bcf84e from scratch in a clean clone of commit 77fa95d (``/var/cache/toa/r5``, stages at 8
threads), with the placement wire RC taken from run r1's extraction (cdfd95b) and the global-route and post-route
changes below applied before those stages ran. Every figure is at ss unless a corner is named.

Placement and clock tree
------------------------

The stages to the tree took 26 minutes: synthesis 222 s, global placement 266 s, repair 652 s, detailed placement
54 s, tree 313 s. The tree has the same structure as in r3 and r4::

    flow: clock tree has 1894 buffers and inverters, 0 dummy loads (41052 um2 together), 821 clock gates, 0 padding stages
    flow: cts clk insertion at ss over 14376 sinks: min 3.133 mean 3.542 max 3.752 ns, skew 0.619 ns
    flow: cts setup at ss: WNS -0.125 ns, TNS -1.175 ns
    flow: cts hold WNS: ss 0.279 ns, ff 0.041 ns

Global route
------------

Run r4 (the same RTL, at 4 threads) left 115 overflow after the first route's 50 rounds, 42 gcells of it farther
than 80 um from any SRAM, in a column at x 1,860 to 2,030 um from y 650 to 1,640 um. The placement is not denser
there than r3's: cell area per 100 um bin on both tree-stage databases lies at 40 to 55% across the column, as
elsewhere in the lanes. The gcells overflow horizontally (capacity 15 to 17, usage 16 to 19), on the band where lane
1 and lane 3 traffic crosses westward to the residual unit and the scheduler. Horizontal tracks are the scarce ones:
met1 carried 61% of its capacity and met3 51%, against 30% on met4.

Two trials of the first route on r4's tree-stage database (3 threads each) held the 84 trunk and arm nets to met3
and met4 and routed the other clock nets as signals:

.. list-table:: First route on r4's tree
   :header-rows: 1

   * - met1 kept back
     - rounds
     - time
     - overflow
     - wire (um)
   * - 45% (as in r3)
     - over 50
     - stopped after 42 min
     - not cleared after 50 rounds, the router then took the rule off ``clock_branch_3`` and began again
     - not reached
   * - 35%
     - 19
     - 5 min 17 s
     - 0
     - 13,015,118

The second setting is in the flow. Keeping back 35% of met1 adds about two tracks per gcell to the scarcest
direction, and the router then needs fewer detours: 6% less wire than r4's first route (13,818,526 um). Detailed
routing has less met1 left for pin access, which the detailed route of r5 will show.

The stage's first route of r5 itself::

    Total          3095433       1424092           46.01%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:05:51
    flow: global route left no overflow
    flow: groute before repair setup at ss: WNS -1.441 ns, TNS -149.093 ns
    flow: groute before repair hold WNS: ss 0.189 ns, ff -0.011 ns
    flow: groute before repair violators: 99 slew and capacitance pins

r3's first route took 28 minutes and gave -3.430 ns, TNS -406.0 ns and 382 slew and capacitance pins before repair.

Repair on global-route parasitics, the incremental route and five rounds of diodes followed::

    [INFO RSZ-0034] Found 299 slew violations.
    [INFO RSZ-0038] Inserted 216 buffers in 163 nets.
    [INFO RSZ-0094] Found 577 endpoints with setup violations.
        final |      27 |     630 |      140 |      1 |   115 |    +0.1% |   -0.519 |      -47.2 |      -16.4 |    154 |
    [INFO RSZ-0032] Inserted 16 hold buffers.
    Total          3095433       1423749           46.00%             0 /  0 /  0
    [INFO GRT-0015] Inserted 7841 diodes.
    [INFO ANT-0002] Found 11 net violations.
    flow: groute setup at ss: WNS -0.793 ns, TNS -26.014 ns
    flow: groute hold WNS: ss 0.309 ns, ff 0.042 ns
    flow: groute violators: 59 slew and capacitance pins
    flow: groute took 1119 s

.. list-table:: Global route stage, r3 against r5
   :header-rows: 1

   * - figure
     - r3
     - r5
   * - stage time
     - 6,693 s
     - 1,119 s
   * - first route
     - 28 min 39 s, 9 gcells of overflow by the SRAMs
     - 5 min 51 s, no overflow
   * - setup before repair (WNS / TNS, ns)
     - -3.430 / -406.0
     - -1.441 / -149.1
   * - setup after repair (WNS / TNS, ns)
     - -1.667 / -76.0
     - -0.793 / -26.0
   * - hold after repair, ss / ff (ns)
     - +0.398 / +0.043
     - +0.309 / +0.042
   * - slew and capacitance pins after repair
     - 289
     - 59
   * - incremental route
     - 98 overflow
     - 0 overflow
   * - antenna nets left after five diode rounds
     - 12
     - 11

Repair reached -0.519 ns in its own view, and legalizing its 346 new and about 800 resized cells with every other cell
locked, then routing their nets, lost 0.27 ns of that. The worst paths now lie inside the lanes: the model
multiplier of lane 1 (``final_amp[7]`` to ``u_model_mul/low_product[22]``, -0.793 ns), the solve unit's
normalizing shift in lanes 0, 3 and 2 (``pass_v`` and ``pass_u`` to ``shift_signal``, -0.56 to -0.73 ns) and the
residual unit's accumulator carry (-0.490 ns, 83 endpoints). The detailed route was started at -0.793 ns, not the
0.3 ns that should precede it, because the post-route stage repairs on extracted parasitics and one routed run
fits the time left.

The router writes no congestion report when it leaves no overflow, so the stage now reads the total from the
router's final congestion table as well, and fails when that table is missing or unparsed. The check was run on
r4's log (115), on the 35% trial's log (0), and on a table with a letter in place of a figure, which failed.

Shift-mode removal
------------------

Sign-off's shift mode times ``ring_rst_n`` as an input of ``ring_clk``, and r3's post-route database missed the
removal check at the ring reset synchronizer's first stage by 0.721 ns. The post-route stage has a second session
that reads the shift constraints and repairs hold there. Run on r3's ``postroute_placed.odb`` with the stage's own
parasitics (2 threads)::

    repair: before_shift ss setup WNS   9.216 ns, hold WNS  -0.721 ns
    repair: before_shift ff setup WNS  11.405 ns, hold WNS  -0.242 ns
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    repair: after_shift ss setup WNS   9.216 ns, hold WNS   0.280 ns
    repair: after_shift ff setup WNS  11.405 ns, hold WNS   0.028 ns

Detailed route
--------------

``make droute`` ran at 10 threads and took 5,684 s. The first route needed ten iterations (122,336 violations
after the first, r3 104,613) and 41 minutes. Check_antennas then found 177 nets, and three rounds of diodes and
rerouting took them to 5, 1 and 0::

    [INFO ANT-0002] Found 177 net violations.
    flow: antenna repair round 1
    [INFO GRT-0015] Inserted 398 diodes.
    [INFO ANT-0002] Found 5 net violations.
    flow: antenna repair round 2
    [INFO ANT-0002] Found 1 net violations.
    flow: antenna repair round 3
    [INFO ANT-0002] Found 0 net violations.

Every round ended with no router violation. The rounds cost 23 minutes together, because each one repeats the
router's pin access and first iterations on the whole block. The diodes placed at global route took that stage's
nets over the ratio to 11, but the detailed route's wires differ from the guides and left 177.

Post-route stage
----------------

The stage's own extraction of ``droute.odb`` (the kit's OpenRCX rules, maximum RC at ss) and its repair at 10
threads::

    repair: before ss setup WNS  -0.901 ns, hold WNS   0.319 ns
    repair: before ff setup WNS   3.706 ns, hold WNS   0.046 ns
    repair: before setup TNS -46.932 ns, hold TNS 0.000 ns
    repair: before slew violators 141, capacitance violators 16
    flow: repair added 23, resized 73, moved 36 and removed 0 cells, none of them frozen
    repair: after  ss setup WNS  -0.346 ns, hold WNS   0.319 ns
    repair: after  setup TNS -11.628 ns, hold TNS 0.000 ns
    repair: after  slew violators 85, capacitance violators 8

r3's stage read -1.912 ns before and -0.504 ns after on the same rules. The second session repaired the shift
mode's removal at the ring reset synchronizer with 2 hold buffers (``after_shift ss hold WNS 0.319 ns, ff
0.046 ns``). The third session, the detailed route of the changed nets, did not converge::

    [ERROR DRT-1231] Pin g_lane\[3\].u_lane/frac\[94\]$_DFFE_PN0P_/RESET_B does not have access point
    flow: freed the nets of 1 pins without access point, routing again
    [ERROR DRT-1231] Pin g_lane\[3\].u_lane/frac\[16\]$_DFFE_PN0P_/RESET_B does not have access point
    flow: freed the nets of 1 pins without access point, routing again
    [INFO DRT-0199]   Number of violations = 3918.
    [INFO DRT-0199]   Number of violations = 1688.
    [INFO DRT-0199]   Number of violations = 1300.
    (1,300 in each of the remaining 60 iterations)

The 1,300 are 1,093 shorts and 204 spacing violations over met1 to met4 in the middle of the core (x 1,300 to
2,300 um, y 800 to 1,300 um). Of the 824 nets that they name, 101 are nets that the repair changed and 390 kept
their wires from ``droute.odb``; the clock trunk and arm nets appear in 106. The stage then went on to its antenna
rounds, since nothing checked the router's count, and was stopped. A second trial of the route step that kept the
wires of the 23 nets under the trunk's rule (instead of freeing them) stopped at 1,593 violations in the same way,
so the rule nets are not the cause. r3's post-route route and the ECO route on r3 (``route_changed_nets`` of the
same procedures) converged to no violation. The cause is not found. The detailed route and the stage now fail on
any router violation left (a17c900), and a pin without an access point gets up to ten routes (04db6c3).

When the route of the changed nets leaves violations, the stage now removes every wire and routes the whole block
again from its guides (c913574), as the first detailed route did. A trial of that route alone on r5's
``postroute_shift.odb`` (6 threads, beside other runs) converged in nine iterations and 64 minutes::

    flow: the route of the changed nets left violations, routing all 195469 nets again
    [INFO DRT-0199]   Number of violations = 121655.
    [INFO DRT-0199]   Number of violations = 7255.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 121 net violations.

Two antenna rounds followed (121 nets, then 8, then none), each ending with no router violation::

    [INFO ANT-0002] Found 0 net violations.
    flow: no router violation in postroute_drc.rpt
    flow: wrote /var/cache/toa/s6/p2/stages/postroute.odb

This ``postroute.odb`` has not been extracted or signed off.

Sign-off on the detailed route
------------------------------

The finish stage (fill, decap replacement beside ``and2_0``: 34 cells) and the GDS were run on ``droute.odb`` in a
separate folder, and ``signoff run signoff/toa_engine.toml -j 6`` on the result (3,646 s in all)::

    OPEN  slack        44 of 48 items passed
        fail setup/func/ss_100C_1v60: -0.91065 ns (at least 0), u_residual/carry_in$_DFF_P_/Q to u_residual/accumulator[5]$_DFFE_PP_/D; 153 of 38659 endpoints miss, by 47.34 ns in all
        fail removal/shift/ss_100C_1v60: -0.65192 ns (at least 0), ring_rst_n to u_ring_reset/u_sync/stage1$_DFF_PN0_/RESET_B; 4 of 2075 endpoints miss
    OPEN  electrical   11 of 19 items passed
        fail slew/func/ss_100C_1v60: 142 pins over; worst g_lane[0].u_lane/u_solve/solved_v[14]$_DFFE_PP_/D 2.524 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 16 pins over; worst gain9262/X 330.8 fF (at most 198.7)
        fail capacitance/func/tt_025C_1v80: 2 pins over; worst u_tmpl_mem_1/u_macro/dout0[5] 59.12 fF (at most 27.56)
    OPEN  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 259.12 ps (at most 150), u_ring_node/packet[5][7]$_DFFE_PP_/CLK; 51 of 14505 pins over
    FAIL  antenna      1 of 2 items passed
        fail pending/*: nothing fails under the pending row toa_engine:antenna: remove the row
    FAIL  rtl          7 of 8 items passed
        fail pending/*: nothing fails under the pending row toa_engine:rtl: remove the row
    PASS  lvs          10 of 10 items passed
    PASS  grid         7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed

    FAIL  drc          3 of 4 items passed, 3646 s
        fail pending/*: nothing fails under the pending row toa_engine:drc: remove the row
        note: density was not checked
    PASS  routing      6 of 6 items passed, 2997 s
    PASS  ir           2 of 2 items passed, 2818 s
    SIGNOFF FAIL toa_engine (not signed off): 22 passed; failed: rtl, antenna, drc, record; open: slack, clocks, electrical

    check_clock: insertion 3.674 ns (limit 3.5), skew 0.636 ns (limit 0.7)

Antennas, the RTL comparison and DRC pass every item and fail only on their rows in ``signoff/pending``, which
are now removed. ``record`` fails because ``runs/signoff.csv`` still holds r1's figures; a release run renews it
with ``--record``. Hold in the functional mode is met at every corner (worst +0.322 ns at ss, +0.119 ns at tt, +0.048 ns at ff).
The shift-mode removal is the miss that the post-route stage's second session repairs, which this layout did not
get.

.. list-table:: Extracted figures, r3 against r5 (both on the detailed route, before post-route repair)
   :header-rows: 1

   * - figure
     - r3
     - r5
   * - setup at ss (WNS / TNS, endpoints)
     - -1.938 ns / -95.7 ns, 256
     - -0.911 ns / -47.3 ns, 153
   * - pins over 1.5 ns at ss
     - 490
     - 142
   * - pins over their capacitance limit at ss
     - 15
     - 16
   * - clock insertion / skew (``check_clock.tcl``, ss)
     - 5.757 / 1.565 ns
     - 3.674 / 0.636 ns
   * - clock slew at tt
     - 2 pins over, 150.05 ps
     - 51 pins over, 259 ps, all in the ring node
   * - antenna, rtl, lvs, DRC
     - antenna and rtl not passed, lvs and DRC not run
     - pass (DRC without density)

Holding the trunk and arms to met3 and met4 brought the clock within 0.17 ns of its insertion limit and within its
skew limit, and the stage's own extraction (-0.901 ns) read sign-off's setup (-0.911 ns) within 10 ps. The worst
path is now the residual unit's 104-bit adder: ``carry_in`` to ``accumulator[5]`` through the carry and the sign
bit, which selects every accumulator bit in the divide steps. The ring node's clock leaves are new misses at tt:
the tree builder sized them with the platform's met3 clock estimate, and they routed on met1 and met2.

Run r6: the extracted layer RC at global route
----------------------------------------------

Run r6 takes the same RTL from scratch at commit 89a5a14 (2 threads, to global route only), with the layer RC that
sign-off's extraction gives (``flow/wire_rc.tcl``) and two repair rounds at global route::

    flow: cts clk insertion at ss over 14376 sinks: min 3.209 mean 3.626 max 3.838 ns, skew 0.629 ns
    flow: cts setup at ss: WNS -0.155 ns, TNS -0.894 ns
    flow: groute before repair setup at ss: WNS -1.762 ns, TNS -362.472 ns
    flow: groute after repair round 1 setup at ss: WNS -1.686 ns, TNS -197.656 ns
    flow: groute after repair round 2 setup at ss: WNS -1.221 ns, TNS -124.151 ns
    flow: groute after repair round 2 hold WNS: ss 0.318 ns, ff 0.047 ns
    flow: groute violators: 96 slew and capacitance pins
    flow: groute took 2588 s

The tree stage's estimate (3.838 ns) now lies above r5's extracted 3.674 ns instead of 2 ns below it. Global route
reads worse than with the platform's RC, as the extraction does: r5 read -0.793 ns there and -0.911 ns extracted.
The first repair round reached -0.881 ns in its own view and lost 0.8 ns to slew that legalization and rerouting
left on the critical nets; the second round's ``repair_design`` mended those and ended at -1.221 ns. The diodes
placed after repair raised the slew and capacitance violators from 2 to 96. The worst path is again the residual
unit's adder (-1.221 ns, 105 endpoints): about 45 alternating ``nand2`` and ``nand3`` stages from ``carry_in``
through the carry to the sign bit, a ``carry_in`` flop driving 0.17 pF (1.3 ns from its clock), and 0.9 ns of
setup at the ``sedfxtp_1`` capture flops. The lanes follow at -0.46 to -0.61 ns.
