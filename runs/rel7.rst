Run rel7: both revisions of f80b014 again, with the tree of e9b2230
===================================================================

Run rel6's base passed sign-off, but its routed clock missed both clock targets (insertion 3.816 ns, skew
0.923 ns; runs/rel6.rst), because the tree moved a tap node into the strip between ``u_win_mem_0`` and the south
core edge. Commit e9b2230 keeps the tree's nodes out of those strips and gives the register and SRAM heads that are
still early after one delay cell a slower one. Run rel7 lays out both revisions again from the tree stage on.

Set-up
------

A clone of main at e9b2230 in ``/var/cache``, with 12 threads for the base's stages. The stages up to detailed
placement were copied from rel6's clone with their hash files (views, synthesis, floorplan, pins, taps, power grid,
scan replacement, global placement, scan stitching, repair and detailed placement); their inputs are unchanged
since rel6 (f80b014's RTL and constraints, and the scripts of those stages), so ``make`` took them as up to date,
and the run starts at the tree stage on rel6's placement. ``make layout FLOW_THREADS=12`` started at 04:09 UTC on
2026-12-28.

Tree stage
----------

283 s. The tree equals the trial's on the same placement (runs/rel6.rst): 53 heads became a ``dlymetal6s2s_1``
and 30 of them then a ``dlymetal6s4s_1``, and::

    flow: cts clk insertion at ss over 14392 sinks: min 3.000 mean 3.321 max 3.576 ns, skew 0.576 ns
    flow: cts setup at ss: WNS -0.054 ns, TNS -0.109 ns
    flow: cts hold WNS: ss 0.282 ns, ff 0.042 ns

against rel6's 2.881, 3.320, 3.576 and 0.694 ns, with the same setup.

Global route
------------

4,939 s (rel6: 8,809 s, on a machine shared with more runs). The first route left no overflow; the two repair
rounds' incremental routes left 8 and then 10 overflow to the detailed router (rel6: 2 and 1). Against rel6::

    flow: groute before repair setup at ss: WNS -2.587 ns, TNS -344.220 ns      (rel6 -3.202, -388.210)
    flow: groute after repair round 2 setup at ss: WNS -0.597 ns, TNS -12.635 ns (rel6 -0.847, -18.277)
    flow: groute setup at ss: WNS -1.458 ns, TNS -15.995 ns                      (rel6 -0.994, -15.620)
    flow: groute hold WNS: ss 0.384 ns, ff -0.012 ns                             (rel6 0.273, -0.058)
    flow: groute violators: 154 slew and capacitance pins                        (rel6 110)

The worst path after the stage's antenna diodes is lane 3's normalizing shift again (``u_solve/pass_u[43]`` to
``shift_signal[0]``), launched at 3.395 ns and captured at 2.937 ns of clock arrival, with 0.900 ns of setup time
at the capture register's input. The clock figures of the global route were not printed by the stage; the trial
of the same tree on the same placement read 3.650 ns and 0.676 ns (runs/rel6.rst).

Detailed route
--------------

3,956 s, no router violation. The post-route stage's first step extracts ``droute.odb`` with the kit's rules
(``postroute_ss.spef``) and reads setup -0.837 ns at ss and hold +0.020 ns at ff, with 125 transition and 11
capacitance pins over their limits (rel6's detailed route: -0.526 ns, -0.012 ns, 88 and 5). The project's clock
check on ``droute.odb`` with that extraction (``CLOCK_DB=build/flow/droute.odb SPEF=build/flow/postroute_ss.spef
openroad scripts/check_clock.tcl``)::

    check_clock: west           6250   2.947   3.282   3.541
    check_clock: centre_south   2051   2.975   3.320   3.558
    check_clock: centre_north   2276   3.006   3.349   3.573
    check_clock: east_south     1800   2.996   3.237   3.418
    check_clock: east_north     2015   2.987   3.274   3.573
    check_clock: SRAM pins        14   3.004   3.149   3.551
    check_clock: insertion 3.573 ns (limit 3.5), skew 0.627 ns (limit 0.7)

against 3.847 ns and 0.978 ns on rel6's ``droute.odb`` with the same extraction. Skew is now met on the detailed
route; insertion is 73 ps over 3.5 ns and 33 ps over the 3.540 ns of rel4 and rel5.

Post-route stage
----------------

Started at 06:41 UTC. Its repair step brought setup from -0.837 ns to +0.070 ns at ss on estimates for the changed
nets, with no transition pin and 2 capacitance pins left (rel6: -0.526 to +0.014 ns, none left), and the shift
session repaired hold in that mode (-0.670 to +0.332 ns at ss). On the flow's extraction of each route, the settle
rounds read before their repairs (after them, on estimates for the changed nets)::

    round 1  -0.483 ns  (+0.059)   2 added, 3 resized, 2 moved, 19 nets rerouted
    round 2  -0.436 ns  (+0.012)   6 added, 6 resized, 4 moved, 35 nets rerouted
    round 3  -0.079 ns  (+0.050)   4 resized, 4 moved, 13 nets rerouted
    round 4  -0.053 ns             see below

(rel6's rounds: -0.457, -0.628, -0.059 and -0.011 ns). In round 4 setup repair took the worst path from -0.053 to
+0.050 ns by swapping the input pins of two cells and changed no cell, and the step, which counted only added,
resized, moved and removed cells, wrote "needs no change" and left the route at -0.053 ns. Commit 7de3a2f counts
the nets whose pins changed as a change of the round. The stage was not run again from its start for it: round 4
was run once more by hand at 7de3a2f on the same route (the same extraction, -0.053 ns), which swapped the pins on
4 nets (+0.050 ns on estimates), and the route step routed them with no router violation. The hash files of the
detailed route and post-route stages were then written as ``make`` computes them at 7de3a2f (the detailed route
stage runs none of the changed procedures, and rounds 1 to 3 changed cells, so they count the same at 7de3a2f), and
``make signoff FLOW_THREADS=12 SIGNOFF_CORES=7 ECO_THREADS=8`` went on from the finish stage at 09:20 UTC. The route
of that last round is timed by sign-off alone.

Finish and GDS
--------------

66 s and 18 s.

Base sign-off
-------------

``signoff run -j 7 --record signoff/toa_engine.toml`` within ``make signoff`` (ended about 10:30 UTC): **SIGNOFF PASS,
28 checks**. Setup +0.003 ns at ss (lane 3, ``point_weight[1]`` to ``sum_y_s_square[47]``, captured by a
``sedfxtp_1`` with 0.879 ns of setup time), hold +0.039 ns at ff, no pin over its transition, capacitance or fanout limit
in either mode at any corner, power 181.07 mW, static IR drop 0.58% on VDD
(9.35 mV) and 0.58% on VSS, clock slew at tt 120.9 ps, port-register skew of ``clk`` 0.309 ns at ss, 173,515 logic
cells, 1.86005e6 um2 of cells and 1.0276e7 um of wire. DRC (density not checked), routing, LVS and antennas pass.

``make checks`` on the same layout: the four-state run, the scan shift, the hold-buffer area, the placement check
and the npc.2 pair check pass; the clock check (``scripts/check_clock.tcl`` on ``final.odb`` with sign-off's ss
extraction) fails on insertion alone::

    check_clock: west           6250   2.948   3.294   3.549
    check_clock: centre_south   2051   2.975   3.337   3.571
    check_clock: centre_north   2276   3.008   3.351   3.576
    check_clock: east_south     1800   3.023   3.266   3.449
    check_clock: east_north     2015   2.989   3.274   3.577
    check_clock: SRAM pins        14   3.004   3.159   3.564
    check_clock: all           14392   2.948   3.303   3.577
    check_clock: insertion 3.577 ns (limit 3.5), skew 0.628 ns (limit 0.7)

Skew is met (rel6: 0.923 ns). Insertion is 77 ps over 3.5 ns and 37 ps over the 3.540 ns of rel4 and rel5 (rel6:
3.816 ns). The routed clock now arrives where the tree stage put it on placement parasitics (3.576 ns): the detour
round ``u_raw_mem`` is gone, and what is left is the depth of the tree itself, about 1.4 ns in the trunk and then
three branch levels, a tap, a head and a leaf at ss.

``make handoff REVISION=base HANDOFF_SPEF_DIR=build/signoff/toa_engine/parasitics FLOW_THREADS=4``: 483 s, every
view passes its checks; the ``func`` model sessions read setup +0.003, +2.746 and +3.689 ns and hold +0.386, +0.122
and +0.039 ns at ss, tt and ff, and the mean register arrival of ``clk`` is 2.897, 1.681 and 1.146 ns.

ECO, first attempt (scripts of 7de3a2f)
---------------------------------------

The ECO ran beside the base's sign-off with 8 threads: shift step 433 s (no change), functional step 276 s, the
route and settle step 8,240 s with four settle rounds. The functional step found 61 nets over the ECO's 1.0 ns
transition limit on their routes, repeated 22 of them with 30 buffers and left the rest to ``repair_design``; it
changed 80 added, 49 resized and 29 moved cells, with setup unchanged at +0.003 ns on estimates. The settle rounds
read before their repairs (after them, on estimates)::

    round 1  -0.059 ns  (+0.060)   84 added, 46 resized, 31 moved, 269 nets with changed pins
    round 2  -0.070 ns  (+0.038)   8 added, 1 resized, 25 nets with changed pins
    round 3  -0.006 ns  (+0.039)   1 resized and restored, 9 nets with changed pins
    round 4  -0.061 ns  (+0.039)   7 nets with changed pins

and the route of round 4 was left to sign-off. ``check_eco`` passed (309 of 210,931 instances, 0.15%; no hold
buffer; longest move 7.78 um). ``signoff run -j 12 --record signoff/toa_engine_eco.toml``: **SIGNOFF FAIL, on
slack alone** (28 checks passed): setup -0.006 ns at ss, one endpoint, lane 3's ``point_weight[2]`` to
``sum_y_s_square[47]``; hold +0.020 ns at ff with the ECO's 60 ps. ``make checks-eco``: ``check_eco`` passes, and
the clock check reads insertion 3.580 ns and skew 0.631 ns.

The cause, from OpenSTA on both databases with sign-off's ss extraction of each, through the same path: the path
is 0.084 ns slower on the ECO, and 0.123 ns of that is one arc, gain5620's wire to ``g_lane[3].u_lane/_06105_``
(0.434 ns on the base, 0.557 ns on the ECO). In the base, ``rebuffer14622``, a ``buf_2`` and the other load of that
net (``net5610``), drove 1.01 ns at its output against the ECO's 1.0 ns. The functional step's ``repair_design`` sized
it up to a ``buf_4``; that changed a pin of ``net5610``, so the whole net was freed and routed anew, and the new route
took eight antenna diodes and the slower wire. Each settle round then swapped pins on that path, gained +0.04 ns on
placement estimates of the nets it touched, and lost it on their new routes; rounds 3 and 4 moved between -0.006
and -0.061 ns.

Commit 4073ba1 keeps ``repair_design`` in the ECO's steps off every cell on a net with less than 0.15 ns of setup
slack (those cells are dont_touch while it runs, and a miss at such a cell's output gets buffers on its output net).
Its functional step, run alone on rel7's shift database before the run below, marked 1,420 cells on 577 nets, freed
two of them when ``repair_design`` stopped on a buffer in front of one (RSZ-3006) and ran it again; ``rebuffer14622``
kept its size, and its output net got a ``buf_8``.

ECO, second attempt (scripts of 4073ba1)
----------------------------------------

``make eco-gds FLOW_THREADS=12`` in the same clone, alone on the machine, from the shift step on (started 15:19
UTC): shift step 464 s (no change), functional step 394 s, route and settle step 5,815 s with four settle rounds.
The functional step marked 1,420 cells on 577 nets, freed two of them after RSZ-3006 and changed 82 added, 47
resized and 28 moved cells; ``rebuffer14622`` kept its size. The settle rounds read before their repairs (after
them, on estimates)::

    round 1  -0.002 ns  (+0.005)   84 added, 44 resized, 30 moved, 260 nets with changed pins
    round 2  -0.020 ns  (+0.012)   11 added, 2 resized, 32 nets with changed pins
    round 3  -0.055 ns  (+0.054)   1 resized and restored, 9 nets with changed pins
    round 4  -0.000 ns  (+0.042)   7 nets with changed pins

so the route after the functional step read -0.002 ns where the first attempt's read -0.059 ns. ``check_eco``
passed (304 of 210,931 instances, 0.14%; no hold buffer; longest move 7.78 um). ``signoff run -j 12 --record
signoff/toa_engine_eco.toml`` (17:10 to 18:14 UTC): **SIGNOFF FAIL, on slack alone** (28 checks passed): setup
-0.056 ns at ss, one endpoint, lane 3's ``point_weight[1]`` to ``sum_y_s_square[47]``, the base's worst path (+0.003
ns there); hold +0.020 ns at ff with the ECO's 60 ps, no pin over the ECO's 1.0 ns transition limit, 181.2 mW, IR
drop 0.58%. ``make checks-eco``: ``check_eco`` passes, and the clock check reads insertion 3.577 ns and skew 0.628
ns.

The cause, from OpenSTA through the same path on both databases with each sign-off's ss extraction: every arc is
within 5 ps of the base's but three: ``_11987_`` is 0.010 ns faster, and the two slower ones are on the net ``g_lane[3].u_lane/_05410_``, which ``_11576_`` (a ``nand2_8``) drives to
five loads over 260 fF of routed wire. A settle round swapped the inputs of its load ``_11598_`` (a ``nand4_4``), so
that the net now enters at pin B in place of A; the net was routed anew (265 fF), ``_11576_`` took 0.024 ns longer
and ``_11598_`` 0.041 ns longer. On the round's estimates the swap was a gain, since the rerouted net was timed on a
Steiner estimate far below its routed 260 fF. In both attempts the path lost its margin where a repair changed a
pin on one of its long routed nets: the first time by a resize for transition (now kept off such cells), the second
time by setup repair's pin swaps in the settle rounds, which 4073ba1 does not restrain. Neither attempt's
revision is signed off; the first one's -0.006 ns is the best figure of the ECO revision on f80b014.

Not done in this run: the ECO's views (``make handoff REVISION=eco``), since the revision is not signed off.

ECO, third attempt (scripts of 1c466f8)
---------------------------------------

Commit 1c466f8 restrains setup repair in the ECO's settle rounds: it swaps no pins, and every cell on a net with
less than 0.15 ns of setup slack and at least 100 um of routed wire is dont_touch while it runs. Its settle step, run
alone with 4 threads on the second attempt's ``eco.odb`` (-0.056 ns on the flow's extraction, as at sign-off),
marked 742 cells on 148 such nets, stopped once on a broken global route (RSZ-0074) and ran again without
rebuffering, and resized 4 cells (2 of them restored), for -0.052 ns on estimates: on that database the cells of
short nets hold little to win, so the restraint does not mend a loss once it is routed in. ``make eco-gds
FLOW_THREADS=12`` from the shift step on started at 18:50 UTC in the same clone: shift step 383 s, functional step
289 s, both as in the second attempt. The settle rounds read::

    round 1  -0.002 ns  (+0.036)   85 added, 45 resized, 30 moved, 266 nets with changed pins; 737 cells marked
    round 2  -0.321 ns  (+0.054)   TNS -1.440 ns, 15 pins over the 1.0 ns transition limit, 28 nets with changed pins

Round 2's route read 0.30 ns worse than the second attempt's (-0.020 ns), so the run was stopped at 20:12 UTC, in
that round's route, and commit c844ce9 takes the restraint out again; the ECO's scripts are 4073ba1's. Which change
of round 1 cost the 0.3 ns was not traced before the stop.
