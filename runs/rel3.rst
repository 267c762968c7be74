Run rel3: the release run of both revisions
=============================================

Run rel3 is ``make signoff`` on commit c2c3bbc in a clean clone (``/var/cache/toa/rel3``), with every OpenROAD
stage of the base on 12 threads, the ECO's stages on 8 and the sign-off runs at the Makefile's core counts. Nothing
in the clone was changed while it ran. Side trials ran in other folders beside it (runs/detours.rst, and the clock
trial below), on 3 to 8 threads. Every figure is at ss unless a corner is named.

.. list-table:: Timeline of run rel3 (UTC, 2026-12-26)
   :header-rows: 1

   * - time
     - event
   * - 07:17:05
     - ``make signoff`` from a clean clone of c2c3bbc
   * - 10:37:46
     - base layout done; base sign-off starts (``-j 6 --record``) beside the ECO stages (8 threads)
   * - 11:18 to 11:27
     - ``make handoff REVISION=base`` in the clone (2 threads), on the base sign-off's parasitics
   * - 11:44:47
     - base sign-off done (SIGNOFF OPEN, 67 minutes)
   * - 11:52:35
     - ECO stages done (75 minutes); ECO sign-off starts (``-j 12 --record``)
   * - 13:01:41
     - ECO sign-off done (SIGNOFF FAIL, 69 minutes); ``make checks`` and ``make checks-eco``
   * - 13:11:48
     - ``make signoff`` ends, 9,242 s after the layout and 5 h 55 min after its start, with exit code 2: the ECO's
       sign-off verdict and the clock check of both revisions fail
   * - 13:12 to 13:20
     - ``make handoff REVISION=eco`` in the clone (4 threads), on the ECO sign-off's parasitics

Stages
------

.. list-table:: Stage times of run rel3 (12 threads; rel2 for comparison)
   :header-rows: 1

   * - stage
     - rel3 (s)
     - rel2 (s)
   * - synthesis
     - 189
     - 203
   * - floorplan, pins, taps, grid, scan replacement
     - 36
     - 36
   * - global placement and scan stitching
     - 266
     - 255
   * - repair
     - 673
     - 581
   * - detailed placement
     - 52
     - 50
   * - clock tree
     - 254
     - 238
   * - global route with two repair rounds
     - 3,655 (beside trials of 2 to 7 threads)
     - 2,588
   * - detailed route with antenna rounds
     - 4,281 (beside a 4-thread trial)
     - 3,732
   * - post-route repair, shift repair, route, settle and a second route
     - 2,543
     - 2,437
   * - fill and GDS
     - 91
     - 86

The layout took 3 h 21 min, 40 minutes more than planned: global and detailed routing ran beside the side trials,
which used 3 to 7 of the 15 cores while the router asked for 12. The results match rel2's wherever the scripts
match: the clock tree stage read 3.471 ns and 0.556 ns (setup -0.174 ns), and global route ended at -0.564 ns
(TNS -14.9 ns) with 184 slew and capacitance pins, as in rel2.

The post-route stage's settle step read the routed result as in rel2 (setup +0.081 ns, 10 slew pins on one net, 3
capacitance pins). This time its second repeater pass (28911fc) repeated that net with two ``buf_12``, and the step
left no slew pin and two capacitance pins, the detoured SRAM outputs of rel2, which c2c3bbc has no repair for
(runs/detours.rst has the cause and the change that came after this run)::

    repair: settle_after ss setup WNS   0.081 ns, hold WNS   0.341 ns
    repair: settle_after ff setup WNS   3.578 ns, hold WNS   0.033 ns
    repair: settle_after slew violators 0, capacitance violators 2

Sign-off of the base
--------------------

``signoff run -j 6 --record signoff/toa_engine.toml`` on ``final.odb`` ended with SIGNOFF OPEN: 27 checks pass
and electrical is open under its pending row; no check fails::

    OPEN  electrical   13 of 19 items passed, 2205 s
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_tmpl_mem_1/u_macro/dout0[25] 90.36 fF (at most 27.56), u_tmpl_mem_1/u_macro/dout0[0] 64.04 fF (at most 27.56)
    PASS  slack        48 of 48 items passed, 2208 s
    PASS  drc          3 of 3 items passed, 4019 s
    figures: ... power_mw=180.55 period_ns=12.195 setup_slack_ns=0.077341 hold_slack_ns=0.028765 ...
    SIGNOFF OPEN toa_engine (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Base revision, sign-off figures
   :header-rows: 1

   * - figure
     - rel3
     - rel2
   * - setup at ss (func)
     - +0.077 ns
     - +0.077 ns
   * - hold, recovery and removal, both modes, every corner
     - met (+0.029 ns)
     - met (+0.029 ns)
   * - pins over 1.5 ns / over capacitance
     - 0 / the 2 SRAM outputs (90.4 and 64.0 fF at ss, 89.6 and 61.9 fF at tt, 80.7 and 56.0 fF at ff)
     - 10 (one net, 1.524 ns) / the same 2 SRAM outputs and that net's driver
   * - DRC, LVS, routing, antennas
     - pass
     - pass
   * - power at ss, static drop on VDD and VSS
     - 180.6 mW, 0.58% and 0.57%
     - 180.6 mW, 0.58% and 0.57%
   * - clock slew at tt, port-register skew at ss
     - 118.5 ps, 0.409 ns
     -

The slew miss of rel2 is gone: the settle step's second repeater pass took its net from 1.52 ns to within the limit,
and nothing else changed. The SRAM outputs are the detours of runs/detours.rst, unchanged from rel2.

The project's clock check on sign-off's ss parasitics (``scripts/check_clock.tcl``, run on the clone's
``final.odb`` after the base sign-off)::

    check_clock: all           14376   2.886   3.313   3.540
    check_clock: insertion 3.540 ns (limit 3.5), skew 0.654 ns (limit 0.7)
    check_clock: FAIL insertion 3.540 ns over 3.5 ns

``scripts/check_hold_area.tcl``: 120 hold buffers, 1,201 um2, 0.06% of cell area; PASS. ``make handoff
REVISION=base`` with sign-off's parasitics ran in the clone after the base sign-off (545 s, every view checked).

ECO revision
------------

The ECO stages ran inside ``make signoff`` from 10:37 UTC at 8 threads, beside the base's sign-off, on rel3's
``final.odb`` extracted with the kit's rules: shift 468 s, functional 298 s, route with the settle step and a
second route 3,699 s, GDS 24 s (75 minutes in all; rel2's took 94). The shift session added 2 cells. The functional
session read 957 pins over the 1.0 ns bar, repeated 43 of 98 long nets along their routes with 59 buffers, and
``repair_design`` took the rest (127 cells added, 63 resized, 33 moved, 368 nets rerouted; 15 pins left on its
estimates). The settle step, at its 10% margin, then read the routed ECO::

    repair: settle_before ss setup WNS   0.068 ns, hold WNS   0.321 ns
    repair: settle_before ff setup WNS   3.642 ns, hold WNS   0.002 ns
    repair: settle_before slew violators 55, capacitance violators 2
    flow: 12 nets over their transition limit: 7 repeated with 11 buffers along their routes, ...
    flow: 3 nets over their transition limit: 3 repeated with 6 buffers along their routes, ...
    repair: settle_after ff setup WNS   3.642 ns, hold WNS   0.019 ns
    repair: settle_after slew violators 0, capacitance violators 2

It added 97 cells, resized 58 and moved 24, and 308 nets were routed again. Each route's antenna rounds ended on
nets that fail only on met3, which the rounds cannot lift (``net6124`` after the first route; ``net15767`` and
``net15778`` after the second, 16 violations before the rounds). ``scripts/check_eco.tcl``::

    check_eco: hold buffers           6     60.1
    check_eco: antenna diodes        89    222.7
    check_eco: other added          220   3792.4
    check_eco: resized              120
    check_eco: moved                 57  (longest 7.78 um, gain8112)
    check_eco: touched 435 of 210468 instances, 0.21% (limit 4.0%)
    check_eco: PASS

Sign-off of the ECO
-------------------

``signoff run -j 12 --record signoff/toa_engine_eco.toml`` on ``eco.odb``, 11:52:35 to 13:01:41 UTC::

    FAIL  antenna      0 of 1 items passed, 369 s
            fail nets: 2 nets break an antenna rule: net15767 on met3 at g_lane[2].u_lane/tag_valid[5]$_DFF_PN0_/D (ratio 7269.61, at most 4686.56), net15778 on met3 at g_lane[0].u_lane/tag_valid[5]$_DFF_PN0_/SCD (ratio 5849.86, at most 4686.56)
    OPEN  electrical   11 of 19 items passed, 1842 s
            fail slew/func/ss_100C_1v60: 9 pins over; worst ANTENNA_4091/DIODE 1.064 ns (at most 1), g_lane[0].u_lane/product_y_ds[13]$_DFF_P_/SCD 1.064 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_tmpl_mem_1/u_macro/dout0[25] 90.37 fF (at most 27.56), u_tmpl_mem_1/u_macro/dout0[0] 70.64 fF (at most 27.56)
    FAIL  slack        48 of 49 items passed, 1846 s
            fail pending/*: nothing fails under the pending row toa_engine_eco:slack: remove the row
    PASS  drc          3 of 3 items passed, 4144 s
    figures: ... power_mw=180.73 period_ns=12.195 setup_slack_ns=0.066435 hold_slack_ns=0.012244 ... cells_touched=419
    SIGNOFF FAIL toa_engine_eco (not signed off): 26 passed; failed: antenna, slack; open: electrical; not applicable: lock, rebuilt, levels, faults, record

Setup is met by 66 ps, and hold with 60 ps of uncertainty by 12 ps at every corner in both modes; the 1.0 ns and
60 ps bars are the ones that the ECO's constraints set. Slack fails only on its stale pending row, which is now
removed. The nine slew pins (ss only; tt and ff pass) are all on ``net10038``, driven by the ``buf_2``
``gain10048`` (7 pins over 419 um, 537 um of wire): the functional session and the settle step both resized it, and
both times the ECO's legalization (7 um across, one row) found no site for the larger cell and restored the old
size (``DPL-0035`` names it), so the net kept 1.06 ns. The same net is the one left in trial 2 of runs/detours.rst.
The capacitance pins are the base's SRAM outputs. The antenna nets are those that the antenna rounds left on met3.
DRC, LVS, routing, equivalence with the base and with the RTL, the frozen table (logic, clock tree, pins, outline),
the bench, the gate-level runs, power (180.7 mW) and IR drop (0.58%) pass.

``make checks`` and ``make checks-eco`` (the end of ``make signoff``): the four-state run (13,900 samples, 0
failures), the scan shift (nine chains, 3,608 cycles), the hold-buffer area, the placement check, ``npc_pairs.py``
and ``check_eco.tcl`` pass; ``check_clock.tcl`` fails on both revisions on insertion (base 3.540 ns, skew 0.654 ns;
ECO 3.540 ns, 0.656 ns).

Side trial: one more diode round for the ECO's met3 antenna nets
-----------------------------------------------------------------

On rel3's ``eco.odb`` in a scratch folder (8 threads, after the ECO sign-off's timing checks), the fill was removed
and the route step's antenna rounds were run again (``repair_antenna_rounds``, with the change that gives nets
failing only on met3 another diode round). Both nets were new to the rounds in that session, so they got a diode
round under the old rule as well. ``repair_antennas`` inserted 22 diodes, the route ended with no router violation,
and ``check_antennas`` found no net over a rule; the rounds took 841 s. Sign-off's antenna check was not run on the
result.

Side trial: the clock trunk with four inverters
-----------------------------------------------

Commit 67ab1c0 (branch ``clock-trunk-four``, rebased on main's ``flow/clock_trunk.tcl``) puts four ``clkinv_16``
on the trunk's last net, at the point where each inverter and the stage before carry the same load, and moves a
last-level node that falls on an SRAM to its heads' centre. It was built on rel3's ``detail_place.odb`` in a scratch
folder (3 threads), clock-tree stage and global route, and measured against rel3's own:

.. list-table::
   :header-rows: 1

   * - figure
     - rel3 (main's tree)
     - four-inverter trunk
   * - insertion and skew at the tree stage (ss, the stage's parasitics)
     - 3.471 ns, 0.556 ns
     - 3.370 ns, 0.567 ns
   * - setup at the tree stage
     - -0.174 ns
     - -0.173 ns
   * - ``scripts/check_clock.tcl`` on the global-route database (placement parasitics)
     - 3.266 ns, skew 0.566 ns (latest SRAM pin 3.214 ns)
     - 3.435 ns, skew 0.827 ns (latest sink an SRAM pin, 3.435 ns)
   * - setup after global route and its repair rounds
     - -0.564 ns
     - -0.848 ns

The four-inverter trunk is 0.10 ns earlier at the tree stage, but the check on the routed-globally placement finds
an SRAM clock pin 0.22 ns later than main's latest sink and the skew over its limit, and setup after global route
0.28 ns worse. Why the SRAM pin moved later was not traced. It is not adopted, and the insertion item stays open
with rel3's figure.

What the run decides
--------------------

Run rel3 is the first uninterrupted ``make signoff`` from a clean checkout, and it ended within six hours of its
start (5 h 55 min, with about 40 minutes lost to side trials during routing). Release 1.0 is declared on it, at
commit c2c3bbc, with neither revision signed off. Open: the base's two detoured SRAM outputs (both revisions), the
ECO's net10038 at 1.064 ns and its two met3 antenna nets, and the clock insertion (3.540 ns against 3.5 ns). The
changes for the first three landed after the run (runs/detours.rst, the met3 diode round above) and have been tried
only on databases of rel2 and rel3, not in a release run; with a second settle round the next run will take longer
than this one.
