Run r3: the second clock tree and global route with the clock on every layer
===========================================================================

Run r3 takes run r2's databases through detailed placement (RTL ff89c58, the same synthesis, placement and SRAM pin
buffers) and builds the second version of the clock tree (commit b2c0432) on them, in a clean clone
(``/var/cache/toa/r3``) with stages at 8 threads. Every figure is at ss unless a corner is named.

Clock tree
----------

The tree stage took 706 s and gave the same tree as the earlier trial on this placement::

    clock_trunk: H-tree of 3 levels, 81 branch inverters, 305 taps of 1 to 4 heads
    flow: cts clk insertion at ss over 14348 sinks: min 3.148 mean 3.545 max 3.746 ns, skew 0.598 ns
    flow: clock tree has 1852 buffers and inverters, 0 dummy loads (40386 um2 together), 824 clock gates, 0 padding stages
    flow: cts setup at ss: WNS -0.329 ns, TNS -3.820 ns
    flow: cts hold WNS: ss 0.284 ns, ff 0.039 ns

.. list-table:: Clock segments at ss on placement parasitics (ns)
   :header-rows: 1

   * - segment
     - min
     - mean
     - max
     - budget
   * - trunk, clk pin to H-tree root
     - 1.226
     - 1.226
     - 1.226
     - 1.00
   * - distribution, root to head input
     - 1.462
     - 1.675
     - 1.826
     - 1.40
   * - head (gate), input to output
     - 0.328
     - 0.353
     - 0.373
     - 0.40
   * - leaf tree, head output to sink
     - 0.213
     - 0.311
     - 0.419
     - 0.40

The worst setup paths after the tree end at lane 3's cloned datapath gates (``u_solve/phase[6]`` to
``u_datapath_gate/u_cell_clone_165/GATE``, -0.329 ns, 19 endpoints). The enable is an OR of the solve phases and the
lane's tag bits, and a chain of 14 repair buffers carries it to about 60 gate copies across the lane, so it reaches
the gate 14.5 ns after the launching edge against 14.2 ns required. Lanes 1 and 2 follow at -0.225 and -0.220 ns from
``u_solve/phase[1]`` into the model multiplier (``u_mul0``), whose operand select still decodes the phase.

Global route
------------

Four trials of the first global route on the tree stage's database (50 rounds each, ``-allow_congestion``, 3
threads each, about 27 minutes each) set the layers of the clock nets:

.. list-table:: Overflow after 50 rounds
   :header-rows: 1

   * - clock layers
     - met1
     - met2
     - met3
     - met4
     - total
   * - met3 and met4 (committed stage)
     - 2
     - 7
     - 41
     - 9
     - 59
   * - met3 and met4, no non-default rule on the 23 trunk nets
     - 1
     - 6
     - 50
     - 8
     - 65
   * - met2 to met4, met3 adjustment 0.05
     - 0
     - 10
     - 42
     - 3
     - 55
   * - met1 to met4
     - 0
     - 7
     - 0
     - 1
     - 8

The router keeps the clock's layer range off every net that reaches a register and holds every other clock net to
it. In the second tree those are about 1,800 short nets between the H-tree taps, the gates and their leaf buffers,
and held to met3 they took the horizontal tracks that signal nets needed. The stage now routes the clock on met1 to
met4 like every other net. The trunk and H-tree arms may then take a lower layer, and the extracted insertion delay
shows whether that costs time.

The first stage run with every layer open stopped after 100 rounds and 55 minutes with 5 overflow::

    met2            805450        451099           56.01%             0 /  1 /  3
    met4            544515        158997           29.20%             0 /  1 /  2
    Total          2943731       1491597           50.67%             0 /  2 /  5
    [ERROR GRT-0116] Global routing finished with congestion.

Four of the five gcells lie on the gcell row that the top edge of a south-row SRAM cuts (y 469.2 to 476.1 um), where
the router's model keeps 0 or 1 vertical tracks, though the SRAM's data pins lie in that row. The fifth is the
channel mouth between window 0 and template 0 on the same row (capacity 12, usage 13). The stage now allows
congestion in the first route, parses its congestion report, and stops only on overflow away from the SRAM edges
(more than one gcell off an SRAM's edge row or column, or more than 80 um beyond the SRAM along it). The check stops
on the 50-round trial with the clock held to met3 and met4 (4 gcells elsewhere) and on an unparsed report line.
This deviates from starting the detailed route at no overflow: the five gcells are a limit of the router's model at
the SRAM edges, and the detailed route below shows whether they route.

The stage run with that check (commit 8e626b2) took 6,701 s at 8 threads. Its first route ended after 50 rounds
with 10 overflow in 9 gcells, all within 80 um of an SRAM::

    Total          2943731       1480553           50.30%             1 /  2 / 10
    flow: global route overflow in 9 gcells around the SRAMs, 0 elsewhere
    flow: groute before repair setup at ss: WNS -3.430 ns, TNS -406.018 ns
    flow: groute before repair hold WNS: ss 0.150 ns, ff -0.296 ns
    flow: groute before repair violators: 382 slew and capacitance pins

Repair on global-route parasitics resized 337 cells and added 592 buffers on 396 nets for slew, then took setup
from -2.513 to -0.800 ns (TNS -62.3 ns, resizer's figures; 175 buffers, 675 resized) and added 37 hold buffers. The
incremental route of the 761 new and the resized cells' nets ended with 98 overflow (4 and 4 at most on an edge),
which the stage does not check yet. Diodes then took the nets over the antenna ratio from 1,683 to 12, with 12,758
diodes in five rounds. On global-route parasitics of the finished stage::

    flow: groute setup at ss: WNS -1.667 ns, TNS -76.006 ns
    flow: groute hold WNS: ss 0.398 ns, ff 0.043 ns
    flow: groute violators: 289 slew and capacitance pins

    g_lane[3].u_lane   -1.667   61 ends  final_amp[9] -> u_model_mul/middle_product[22]
    u_residual         -0.579  111 ends  operand[2] -> accumulator[93]
    g_lane[2].u_lane   -0.548   29 ends  u_solve/norm_c[4] -> u_model_mul/low_product[21]
    u_result           -0.526    7 ends  reply_lane[0] -> stage_data[53]
    g_lane[0].u_lane   -0.502   56 ends  u_solve/norm_c[1] -> u_model_mul/low_product[22]
    g_lane[1].u_lane   -0.296   70 ends  u_step_divider/divisor_thrice[0] -> quotient[0]

Setup is about 1.4 ns from the 0.3 ns at which the detailed route should start, and the incremental route's
overflow is unchecked. The detailed route was started anyway, so that the layout, the extracted clock and the
post-route stage on a full-size layout are measured in this session; the figures below say how far it got.

The new RTL through global route (trial r4)
-------------------------------------------

Commit 3bcf84e registers the lanes' clock-gate enables, the solve start and the model multiplier's selects a cycle
early. A clean clone at that commit (``/var/cache/toa/r4``, 4 threads) ran from synthesis to global route:

.. list-table::
   :header-rows: 1

   * - figure
     - r3 (RTL ff89c58)
     - r4 (RTL 3bcf84e)
   * - setup WNS / TNS at detailed placement (ns)
     - -0.95 / -39.8
     - -0.69 / -9.6
   * - clock insertion max / skew at the tree stage (ns)
     - 3.746 / 0.598
     - 3.753 / 0.620
   * - setup WNS / TNS at the tree stage (ns)
     - -0.329 / -3.8
     - -0.153 / -0.6
   * - hold WNS at the tree stage, ss / ff (ns)
     - 0.284 / 0.039
     - 0.288 / 0.041
   * - first global route, overflow after 50 rounds
     - 10, all within 80 um of an SRAM
     - 115 (met1 44, met2 23, met3 43, met4 5), 42 gcells elsewhere

The gate enables no longer lead the tree stage's worst paths. r4's first global route stopped on the new check:
most of its overflow lies in a column at x 1,800 to 2,000 um from y 400 to 1,600 um and at the south edge near
x 800 um, where r3 had none. The stage times were 217 s for synthesis, 284 s for global placement, 932 s for repair,
383 s for the tree and 45 minutes for the first global route. The cause of r4's column has not been looked at; the
trial also ran at 4 threads against r3's 8.

Where setup goes between the tree stage and global route
--------------------------------------------------------

The 20 worst setup paths of r3's ``groute.odb`` were timed twice on the same pins, with the placement estimate and
with global-route parasitics from the stored guides, and a fresh first route of the tree stage's database (3
threads, -2.18 ns before repair against the stage's -3.43 ns at 8 threads) was timed the same way. The mean loss of
a path splits as follows (ns):

.. list-table::
   :header-rows: 1

   * - database
     - loss
     - clock
     - detoured long nets
     - slew into the next stage
     - short nets
   * - ``groute.odb`` after repair
     - 1.91
     - 0.03
     - 1.08
     - 0.20
     - 0.59
   * - tree stage, fresh first route
     - 2.10
     - 0.05
     - 1.54
     - 0.25
     - 0.29

The worst path loses 2.39 ns, 1.05 ns of it on one net (``gain10917/X``) whose pins span 35 um in y but whose route
runs over 6,217 um, 59% of it on met1 and met2, against 1,639 um in the estimate. In the fresh first route 372 nets
over 300 um run more than twice their length, in two bands (y 1,000 to 1,400 um over the lanes and the residual
unit, and y 200 to 400 um beside the south SRAM row). Nets that route at their pin span cost nothing, even on met1.
Short nets cost 11 to 30 ps a stage in the global-route estimate, which snaps them to gcell centres: on r1 the
global-route estimate gave nets under 10 um 2.21 fF against 0.92 fF extracted, so part of the loss before repair
is the estimate's. Long nets go the other way: extracted resistance is 1.7 to 1.9 times the placement estimate's,
which commit cdfd95b takes into the estimate.

The clock gains 0.26 ns of insertion at global route, all in the trunk and the H-tree arms, which the router put on
met1 and met2 once the clock was open to every layer (``clock_branch_3``: 793 um of met1 and 524 um of met2), and
skew below the H-tree rises from 0.60 to 1.00 ns, with a detoured arm (``clock_branch_3_2``, 1,980 um of met1 and
met2 for about 680 um of span) 0.86 ns late. A timing-driven trial (``-resistance_aware -critical_nets_percentage
10``) moved no wire and made the route slower (-2.57 ns). A trial held the 84 trunk and arm nets to met3 and met4 and routed the
other 2,594 clock nets as signals in the first route (r3's tree stage database, 3 threads, 50 rounds)::

    met2            805450        446799           55.47%             0 /  1 / 10
    met3            857982        433524           50.53%             1 /  0 / 39
    Total          2943731       1482951           50.38%             2 /  2 / 54
    flow: global route overflow in 10 gcells around the SRAMs, 0 elsewhere
    flow: groute before repair setup at ss: WNS -2.014 ns, TNS -385.477 ns
    flow: groute before repair hold WNS: ss 0.247 ns, ff 0.016 ns

Setup before repair came out 0.17 ns better than the fresh route of the same database with every clock layer open
(-2.18 ns), but the overflow around the SRAMs rose from 10 to 54, 39 of it on met3, so the change is not in the
flow yet. Its clock insertion was not measured (the trial's report step failed on a script error).

Detailed route
--------------

The detailed route took 6,246 s at 8 threads. Its first pass left 104,613 violations, and the ninth round none,
so the overflow that global routing left around the SRAMs routed. The antenna check then found 191 nets over the
ratio (12 at the end of global routing, before the detailed router's own wires), two repair rounds inserted 408 and
11 diodes, and each round's route ended clean::

    [INFO ANT-0002] Found 191 net violations.
    [INFO ANT-0002] Found 7 net violations.
    [INFO ANT-0002] Found 0 net violations.
    flow: droute done in 6246 s

Sign-off's timing on the routed database
-----------------------------------------

Before the post-route stage, ``droute.odb`` went through sign-off's extraction and timing groups alone
(``signoff run signoff/toa_engine.toml --only parasitics,slack,electrical,clocks -j 7``, from a clone at 8e626b2,
11 minutes), and ``scripts/check_clock.tcl`` read its ss parasitics. The database has no fill, which the finish
stage adds; it changes no timing. Against run r1's extracted layout::

    PASS  parasitics   3 of 3 items passed
    fail setup/func/ss_100C_1v60: -1.9382 ns (at least 0), g_lane[3].u_lane/final_amp[9]$_DFFE_PN0P_/Q to g_lane[3].u_lane/u_model_mul/middle_product[22]$_DFF_P_/D; 256 of 38606 endpoints miss, by 95.74 ns in all
    fail removal/shift/ss_100C_1v60: -0.72122 ns (at least 0), ring_rst_n to u_ring_reset/u_sync/stage1$_DFF_PN0_/RESET_B; 4 of 2047 endpoints miss
    fail slew/func/ss_100C_1v60: 490 pins over; worst u_residual/result_amp[57]$_DFFE_PP_/D 6.235 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 15 pins over; worst gain7663/X 885.9 fF (at most 495.3)
    fail slew/func/tt_025C_1v80: 150.05 ps (at most 150), u_ring_reset/u_sync/stage1$_DFF_PN0_/CLK; 2 of 14477 pins over
    check_clock: insertion 5.757 ns (limit 3.5), skew 1.565 ns (limit 0.7)

.. list-table:: Extracted figures at sign-off's corners
   :header-rows: 1

   * - figure
     - r1 (final layout)
     - r3 (detailed route, before post-route repair)
   * - setup WNS / TNS at ss (ns)
     - -5.418 / -1,278
     - -1.938 / -95.7
   * - setup endpoints missing
     - 1,158
     - 256
   * - hold in func, ss / tt / ff (ns)
     - -0.373 / -0.427 / -0.302
     - met at every corner
   * - removal in shift at the reset synchronizers, ss (ns)
     - -0.815
     - -0.721 (``ring_rst_n``)
   * - pins over the 1.5 ns transition at ss / capacitance
     - 681 (worst 5.60 ns at an SRAM input) / 78
     - 490 (worst 6.24 ns in the residual unit) / 15
   * - port-register skew at ss
     - 1.106 ns
     - passes
   * - clock slew at tt
     - 331 pins, worst 667 ps
     - 2 pins, worst 150.05 ps (ring reset synchronizer)
   * - clock insertion max / mean, skew (ss, ``check_clock.tcl``)
     - 6.332 / 4.82, 1.911 ns
     - 5.757 / 4.743, 1.565 ns

The SRAM inputs have left the list of slew violators, and hold in the functional mode is met at every corner. The
clock is the largest miss: 3.75 ns and 0.60 ns on placement parasitics became 5.76 ns and 1.57 ns extracted, by
region 4.19 to 4.92 ns in the west and up to 5.76 ns in the centre north and east north, where the H-tree arms
that the global router took over met1 and met2 end. Post-route repair
-----------------

The post-route stage extracted ``droute.odb`` itself (the kit's OpenRCX rules at ss and ff) and read nearly the
same figures as sign-off, then repaired with every flop, clock cell and clock net frozen::

    repair: before ss setup WNS  -1.912 ns, hold WNS   0.280 ns
    repair: before setup TNS -93.883 ns, hold TNS 0.000 ns
    repair: before slew violators 486, capacitance violators 15
    flow: 20 resized cells find no site within 7 um and one row, size and place restored
    flow: 477 changed cells lie in their rows' orientation
    flow: repair added 135, resized 319, moved 152 and removed 0 cells, none of them frozen
    repair: after  ss setup WNS  -0.504 ns, hold WNS   0.280 ns
    repair: after  ff setup WNS   3.583 ns, hold WNS   0.028 ns
    repair: after  setup TNS -5.676 ns, hold TNS 0.000 ns
    repair: after  slew violators 324, capacitance violators 6

The figures after repair are the stage's own, with the changed nets estimated from placement. The new
orientation check passed on the 477 changed cells, with 23 cells restored. The route step freed the wires of the
23 nets under the trunk's rule, routed clean, and cleared 4 antenna nets with 6 diodes in one round. It wrote
``postroute.odb`` and then stopped the stage on ``return`` at the script's top level (``invoked "return" outside
of a proc``), fixed in commit f706fb0, so the finish stage did not run. The shift mode's removal misses are outside
this stage, which repairs the functional mode only.

.. image:: r3_routed.png
   :alt: Run r3 after the post-route stage: the SRAM rows along the south and north edges, the wiring between them

The picture is ``scripts/layout_picture.tcl`` on ``postroute.odb``, scaled to 900 pixels.

Sign-off's timing groups on ``postroute.odb`` (same command as above, 10 minutes)::

    fail setup/func/ss_100C_1v60: -1.0384 ns (at least 0), g_lane[3].u_lane/state[1]$_DFFE_PN0P_/Q to g_lane[3].u_lane/win_addr[5]$_DFFE_PN0P_/D; 199 of 38606 endpoints miss, by 70.59 ns in all
    fail removal/shift/ss_100C_1v60: -0.72122 ns (at least 0), ring_rst_n to u_ring_reset/u_sync/stage1$_DFF_PN0_/RESET_B
    fail slew/func/ss_100C_1v60: 416 pins over; worst ANTENNA_5700/DIODE 5.32 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 8 pins over
    check_clock: insertion 5.748 ns (limit 3.5), skew 1.545 ns (limit 0.7)

Setup improved from -1.938 to -1.038 ns, short of the stage's own -0.504 ns, because the changed nets were
estimated from placement. Hold in the functional mode stays met, and the clock is unchanged, as the stage keeps it
frozen. The worst transition now sits on a net that an antenna diode of the route step joined.

Where the clock's insertion grows after the tree stage
------------------------------------------------------

Every clock pin's arrival and slew at ss was timed on r3 under three parasitics: the tree stage's placement
estimate (``cts.odb``), the global-route estimate (``groute.odb``) and sign-off's extraction of ``droute.odb``.
Copying only the clock nets' parasitics from sign-off's SPEF into an otherwise estimated session reproduced the full
figures (5.757, 4.743 and 1.565 ns), so the clock nets can be priced one class at a time.

.. list-table:: Segments of the latest register's clock path (``g_lane[3].u_lane/product_s[13]``), ns
   :header-rows: 1

   * - segment (budget)
     - placement
     - global route
     - extracted
   * - trunk (1.0)
     - 1.226
     - 1.239
     - 1.538
   * - distribution (1.4)
     - 1.597
     - 2.466
     - 3.541
   * - head (0.4)
     - 0.346
     - 0.352
     - 0.349
   * - leaf (0.4)
     - 0.330
     - 0.330
     - 0.328
   * - insertion
     - 3.499
     - 4.388
     - 5.757

.. list-table:: Extracted clock with one class of parasitics changed (ns)
   :header-rows: 1

   * - clock-net parasitics
     - min
     - mean
     - max
     - skew
   * - sign-off's extraction
     - 4.192
     - 4.743
     - 5.757
     - 1.565
   * - the 85 trunk and arm nets from the placement estimate
     - 3.139
     - 3.541
     - 3.745
     - 0.606
   * - trunk and arm resistance scaled to the estimate's
     - 2.901
     - 3.307
     - 3.579
     - 0.678
   * - trunk and arm capacitance scaled to the estimate's
     - 4.583
     - 5.133
     - 5.425
     - 0.842
   * - tap nets from the estimate
     - 4.193
     - 4.743
     - 5.743
     - 1.550
   * - head and leaf nets from the estimate
     - 4.202
     - 4.748
     - 5.761
     - 1.559

The growth is the resistance of the trunk and the arms. The 23 nets under the trunk's rule have 19.0 mm of wire on
met1 and met2 and 3 um on met3: the rule sets double width and spacing on met3 and met4 only, and with the clock
open to every layer the router kept those nets off the layers that carry the rule. The estimate prices them as
met3. From the driver to the farthest load, their resistance is 8.5 times the estimate on the trunk and 9.4 times
on the first two levels of arms, which also detour (``clock_branch_3_2`` is 1,962 um long for a span of 672 um).
The slew at the arms' ends reaches 1.19 and 1.63 ns, which slows the next inverters by 0.66 ns more. Capacitance is
not the cause: extracted capacitance lies at 0.80 to 1.05 times the estimate in every class of clock net, with 42%
of it coupling, which sign-off grounds at its full value.

A fit over every clock net gives the extracted figures per layer, against the platform's 0.893 ohm/um on met1 and
met2:

.. list-table:: Extracted wire per layer at ss
   :header-rows: 1

   * - layer
     - R (ohm/um)
     - ground C (fF/um)
     - coupling C (fF/um)
   * - met1
     - 1.66
     - 0.113
     - 0.067
   * - met2
     - 1.62
     - 0.086
     - 0.082
   * - met3
     - 0.130
     - 0.113
     - 0.116
   * - met4
     - 0.133
     - 0.105
     - 0.111

With these as the layer RC, r3's ``groute.odb`` gives 4.223, 4.757 and 5.782 ns with 1.559 ns of skew, within 1% of
sign-off. The flow now uses them (``flow/wire_rc.tcl``), and holds the trunk and arm nets to met3 and met4 at global
route. Priced on met3 and met4 with the arms' detours, the same tree models at about 3.87 ns and 0.79 ns of skew.
Parallel drivers on ``clock_trunk_2`` and the first arms, splitting the one node that drives 18 taps, and slower
heads on the earliest ungated groups would each take 0.05 to 0.15 ns more, by the same substitution. These are
models on r3's wires, not routes.
