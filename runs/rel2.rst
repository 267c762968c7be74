Run rel2: a release run stopped in global routing, resumed with the settle step
==============================================================================

Run rel2 was started as the release run of both revisions: ``make signoff`` on commit a8528d5 in a clean clone
(``/var/cache/toa/rel2``), with every OpenROAD stage on 12 threads. Against run rel1 it adds one change, the
padding of ``and2_0`` against npc.2 (``scripts/npc_pairs.py``). It stopped 52 minutes in, in global routing, and
was resumed in the same clone at later commits, so it is not the uninterrupted run that a release needs, and
release 1.0 is not declared on it. Every figure is at ss unless a corner is named.

.. list-table:: Timeline of run rel2 (UTC, 2026-12-26)
   :header-rows: 1

   * - time
     - commit
     - event
   * - 01:29:48
     - a8528d5
     - ``make signoff`` from a clean clone
   * - 02:21:28
     - a8528d5
     - global route fails: repair round 1's incremental route left an overflow of 7 and wrote no congestion
       report, and the stage could not open it
   * - 02:29:50
     - 88a1ecf
     - ``make signoff`` again in the clone (2b3ec52 lets a small overflow without a report go on to the detailed
       router; 88a1ecf adds the settle step); the stages up to the clock tree are kept by their hashes
   * - 03:43:49, 03:44:44
     - d6ca003, 133fb37
     - pulled into the clone during detailed routing: the ECO's settle margin of 20%, and a reach of 30 um and two
       rows for cells that post-route repair resizes
   * - 04:57:14
     - 133fb37 (post-route), d6ca003 (ECO scripts)
     - base layout done (post-route stage 2,437 s with its settle step and second route); base sign-off starts
       (``-j 6``). The sub-make for the ECO found ``droute``'s inputs changed by the pull of 133fb37
       (``flow/routed_repair.tcl``) and began to route the base again in detail, overwriting ``droute.log``
   * - 05:02:09
     - 28911fc
     - pulled (second repeater pass of the settle step); the second detailed route was stopped before it wrote
       a database, and the ECO stages were run outside make by a script with the Makefile's commands (8 threads) from 05:02:34
   * - 06:14:54
     - 
     - ``make signoff`` ends (exit 2): base sign-off and ``make checks`` done; the ECO's sub-make had been stopped, so
       its sign-off did not start
   * - 06:36:47
     - 28911fc
     - ECO stages done (94 minutes)
   * - 06:36:54 to 06:58:57
     - 28911fc
     - ECO sign-off with its timing checks only (``-j 12``)

A pull into a clone while ``make signoff`` runs breaks the hash chain for the sub-make that builds the ECO, since
the stages after the change find their inputs changed. A run is to take its scripts from one commit.

Stages
------

.. list-table:: Stage times of run rel2 (12 threads; rel1 for comparison)
   :header-rows: 1

   * - stage
     - rel2 (s)
     - rel1 (s)
   * - synthesis
     - 203
     - 191
   * - floorplan, pins, taps, grid, scan replacement
     - 36
     - 40
   * - global placement
     - 255
     - 414
   * - repair
     - 581
     - 600
   * - detailed placement
     - 50
     - 66
   * - clock tree
     - 238
     - 306
   * - global route with two repair rounds
     - 2,588 (beside two 3-thread trials)
     - 1,538
   * - detailed route with three antenna rounds
     - 3,732
     - 3,818
   * - post-route repair, shift repair, route, settle and a second route
     - 2,437
     - 1,117 (no settle step)
   * - fill and GDS
     - 86
     - 81

The clock tree came out as in rel1 (insertion 3.471 ns, skew 0.556 ns at the tree stage, setup -0.174 ns): the
``and2_0`` padding moved no cell that the tree or its repair sees. Global route ended at -0.564 ns (TNS -14.9 ns)
after two repair rounds and the diodes; each round's incremental route left an overflow of 7 and 8 with no report,
which the detailed router cleared. Antenna rounds took 190 nets to 14, 1 and 0.

The post-route stage read +0.039 ns on its own extraction of the detailed route and repaired to +0.115 ns on its
estimates; 506 tie and ``and2_0`` cells were padded, none of them abutting a cell. Its route stopped once on
DRT-1231 and converged in a new session. The settle step then read the routed result::

    repair: settle_before ss setup WNS   0.081 ns, hold WNS   0.288 ns
    repair: settle_before ff setup WNS   3.578 ns, hold WNS   0.018 ns
    repair: settle_before slew violators 10, capacitance violators 3

It added three hold buffers for its 30 ps margin and routed once more. The ten slew pins are one net,
``g_lane[2].u_lane/u_solve/_00156_`` (an ``o21ai_4`` with eight antenna diodes, 1.52 ns against 1.5 ns), which
``repair_design`` left alone: at that commit the settle step had no second pass for such nets (28911fc added it,
after this step had run). The three capacitance pins are that driver and two SRAM outputs, which sign-off holds to
the SDC's limits instead.

Sign-off of the base
--------------------

``make signoff`` ran ``signoff run -j 6 --record signoff/toa_engine.toml`` on ``final.odb`` from 04:57 UTC, beside
the ECO stages. It ended after 72 minutes with SIGNOFF FAIL: 25 checks passed, and slack and DRC failed only on
their rows in ``signoff/pending``, which had nothing left to hold::

    OPEN  electrical   11 of 19 items passed, 1931 s
            fail slew/func/ss_100C_1v60: 10 pins over; worst g_lane[2].u_lane/u_solve/norm_a[1]$_DFFE_PP_/D 1.524 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_tmpl_mem_1/u_macro/dout0[25] 90.36 fF (at most 27.56), u_tmpl_mem_1/u_macro/dout0[0] 64.04 fF (at most 27.56)
    FAIL  slack        48 of 49 items passed, 1935 s
            fail pending/*: nothing fails under the pending row toa_engine:slack: remove the row
    FAIL  drc          3 of 4 items passed, 4287 s
            fail pending/*: nothing fails under the pending row toa_engine:drc: remove the row
    figures: ... power_mw=180.55 period_ns=12.195 setup_slack_ns=0.076588 hold_slack_ns=0.028709 ...

Setup at ss is met by 77 ps (rel1 -13 ps), hold by 29 ps, and the DRC deck finds nothing: padding ``and2_0``
removed rel1's npc.2 marker. Power is 180.6 mW and the static drop 9.31 mV on VDD (0.58%) and 9.15 mV on VSS. The
slack and DRC rows are removed from ``signoff/pending``.

Electrical is open on two causes. The ten slew pins are the one net that the settle step read at 1.52 ns and left
(above). The capacitance pins are two data outputs of ``u_tmpl_mem_1`` (90.4 and 64.0 fF at ss, 89.6 and 61.9 fF at
tt, 80.7 and 56.0 fF at ff, against the SDC's 27.56 fF); the third pin at ss is the ``o21ai_4``'s output above,
140.4 fF against 137.3 fF.
Their capture registers ``g_lane[2].u_lane/template_word[25]`` and ``[0]`` sit 14 um from the pins, yet the nets are
routed 456 um and 355 um long, with four antenna diodes and one; ``dout0[1]`` between them is routed 16.8 um. The
settle step saw both (``capacitance violators 3``) but has no repair for a net driven by an SRAM. Why the router took
them round was not traced; rel1 routed the same nets within their limits, and rel2's incremental global routes
left an overflow of 7 and 8, which rel1's did not.

.. list-table:: Base revision, sign-off figures
   :header-rows: 1

   * - figure
     - rel2
     - rel1
   * - setup at ss (func)
     - +0.077 ns
     - -0.013 ns, 1 endpoint
   * - hold, recovery and removal, both modes, every corner
     - met (+0.029 ns)
     - met (+0.006 ns)
   * - pins over 1.5 ns / over capacitance
     - 10 (one net, 1.524 ns) / 2 SRAM outputs
     - 45 (one net, 1.628 ns) / 0
   * - DRC, LVS, routing, antennas
     - pass
     - 1 npc.2 marker, pass, pass, pass
   * - power at ss, static drop on VDD
     - 180.6 mW, 0.58%
     - 180.5 mW, 0.58%

``make checks`` then ran the project's own scripts on the base: the four-state run, the scan shift (nine chains),
the hold-buffer area (120 buffers, 1,201 um2, 0.06%), the placement check (46.8% starting utilization) and
``scripts/npc_pairs.py`` passed; ``scripts/check_clock.tcl`` on sign-off's ss parasitics failed on insertion::

    check_clock: all           14376   2.875   3.310   3.541
    check_clock: insertion 3.541 ns (limit 3.5), skew 0.666 ns (limit 0.7)
    check_clock: FAIL insertion 3.541 ns over 3.5 ns

ECO revision
------------

The ECO stages ran outside make from 05:02 UTC, beside the base's sign-off, with the Makefile's commands at 8 threads
(``/var/cache/toa/rel2_eco.sh``), on rel2's ``final.odb`` extracted with the kit's rules. The shift session added one
cell. The functional session read 967 pins over the 1.0 ns bar and +0.081 ns of setup; it repeated 43 of 99 long
nets along their routes with 59 buffers, and ``repair_design`` took the rest, leaving 15 pins on its estimates. The
route converged after one antenna round. The settle step then read the routed ECO::

    repair: settle_before ss setup WNS   0.026 ns, hold WNS   0.314 ns
    repair: settle_before ff setup WNS   3.643 ns, hold WNS   0.013 ns
    repair: settle_before slew violators 31, capacitance violators 2
    flow: 8 nets over their transition limit: 5 repeated with 9 buffers along their routes, ...
    flow: 2 nets over their transition limit: 2 repeated with 4 buffers along their routes, ...
    repair: settle_after ss setup WNS   0.088 ns, hold WNS   0.314 ns
    repair: settle_after slew violators 0, capacitance violators 2

The two capacitance pins are the base's two SRAM outputs. With its 20% margin the settle step added 342 cells and
resized 303 (35 resized cells found no site within the ECO's reach and kept their size). The second route took the
antenna violations from 52 to 5, 1 and 0 and left no router violation. ``scripts/check_eco.tcl``::

    check_eco: hold buffers           2     20.0
    check_eco: antenna diodes       207    518.0
    check_eco: other added          469   6920.4
    check_eco: resized              364
    check_eco: moved                189  (longest 9.62 um, u_ring_node/_0606_)
    check_eco: touched 1042 of 210466 instances, 0.50% (limit 4.0%)
    check_eco: PASS

The ECO stages took 94 minutes (shift 7, functional 5, route, settle and second route 82). The settle step's wider
margin took the touched share from rel1's 0.09% to 0.50%, and the largest move to 9.62 um, close to the 10 um limit.

Sign-off ran on the ECO with only its timing checks and the cheap structural ones, since a full run would have
ended too late for this record (``signoff run signoff/toa_engine_eco.toml --only
slack,electrical,parasitics,corners,frozen,goals,equiv,antenna -j 12``, 06:37 to 06:59 UTC, without ``--record``).
Equivalence with the base, the frozen table and antennas pass; the goals check errs on the two figures that only
the checks left out measure (``bench_cycles_per_reply``, ``die_area_um2``), and counts 1,079 cells touched::

    OPEN  electrical   7 of 19 items passed, 1307 s
            fail slew/func/ss_100C_1v60: 243 pins over; worst ANTENNA_4621/DIODE 6.08 ns (at most 1), u_residual/operand[21]$_DFFE_PP_/SCE 6.08 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 6 pins over; worst gain9357/X 302.8 fF (at most 198.7), gain7684/X 452.5 fF (at most 353.4)
    OPEN  slack        46 of 48 items passed, 1312 s
            fail hold/func/ff_n40C_1v95: -0.009456 ns (at least 0), g_lane[0].u_lane/abs_s_ds[10]$_DFF_P_/Q to g_lane[0].u_lane/abs_s_ds[12]$_DFF_P_/SCD; 4 of 38599 endpoints miss
    figures: period_ns=12.195 setup_slack_ns=0.005776 hold_slack_ns=-0.009456 cells_touched=1079

Setup is met (+0.006 ns), but the 1.0 ns bar is missed on 243 pins at ss (78 at tt, 43 at ff), far more than rel1's
settle trial with a 10% margin (12 pins at up to 1.071 ns), and hold with 60 ps misses by 9.5 ps at ff on four scan
paths. The settle step timed the first route and read 31 pins over; it then changed 645 cells and rerouted 1,347
nets on placement estimates, and that second route is what sign-off read. The larger the settle repair, the more nets
are left untimed after it, so the ECO's settle margin is back at 10% (the tried setting); a settle step that times
its own second route, or a repair that follows the routes instead of Steiner trees, is the open way to close it.
The DRC deck, LVS, routing and the other checks were not run on rel2's ECO.
