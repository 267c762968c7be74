Run r7: the whole sign-off target from a clean clone
=====================================================

Run r7 builds commit c2185ef from scratch in a clean clone (``/var/cache/toa/r7``) with ``make signoff`` at 8
threads, the first run of that target from the sources to both sign-offs. The post-route and ECO stages ran with the
route-following repeater pass of commit 9641a68, which was put into the clone before those stages started; every
other file is c2185ef's. RTL and synthesis are those of c05c527 (the residual unit's trial adder as a kept
Kogge-Stone tree). Every figure is at ss unless a corner is named.

Stages
------

The flow took 3 hours 26 minutes from the sources to ``final.gds``:

.. list-table:: Stage times of run r7 (8 threads)
   :header-rows: 1

   * - stage
     - time (s)
     - r5 (s)
   * - synthesis
     - 232
     - 222
   * - global placement
     - 455
     - 266
   * - repair
     - 772
     - 652
   * - detailed placement
     - 72
     - 54
   * - clock tree
     - 333
     - 313
   * - global route with two repair rounds
     - 1,733
     - 1,119
   * - detailed route with three antenna rounds
     - 5,692
     - 5,684 (10 threads)
   * - post-route repair, shift repair and route
     - 2,943
     - did not converge
   * - fill and GDS
     - 81
     -

Synthesis gave 178,493 cells and a starting utilization of 46.8%. The tree stage read 3.832 ns insertion and
0.601 ns skew on the placement estimate, with setup at -0.087 ns.

Global route cleared its first route with no overflow (47% of the resources used). The two repair rounds took setup
from -2.871 ns to -0.930 and then -0.362 ns, and the stage ended at -0.376 ns (TNS -4.59 ns), against -0.793 ns on
r5 and -1.221 ns on r6::

    flow: groute before repair setup at ss: WNS -2.871 ns, TNS -338.956 ns
    flow: groute after repair round 1 setup at ss: WNS -0.930 ns, TNS -28.289 ns
    flow: groute after repair round 2 setup at ss: WNS -0.362 ns, TNS -3.888 ns
    flow: groute setup at ss: WNS -0.376 ns, TNS -4.592 ns

The residual unit left the list of failing units. What fails now lies inside the lanes: the solve unit's normalizing
shift (``pass_v`` and ``pass_u`` to ``shift_signal``, -0.376 ns in lane 1) and the model multiplier's low product
(-0.278 ns in lane 2).

The detailed route's first pass ended with no router violation after 48 minutes. Antenna rounds took the nets over
the ratio from 204 to 22, 2 and 1, and the last net (``net514``, the D input of ``u_ring_node/packet[0][1]``, a
met1 side-area ratio of 445 against 400) already carries a diode, so the later rounds left it.

The post-route stage's own extraction read -0.038 ns before its repair (TNS -0.157 ns, 47 pins over the transition
limit), and its repair ended at +0.020 ns with no transition miss, the new nets estimated from placement. The
route-following pass repeated 3 of the 4 nets over the limit. The shift session repaired the ring reset's removal
(-0.718 to +0.400 ns at ss). The route of the changed nets converged with no router violation, so the full
reroute fallback was not needed, and three antenna rounds left ``net514`` as it was::

    repair: before ss setup WNS  -0.038 ns, hold WNS   0.413 ns
    repair: before slew violators 47, capacitance violators 4
    flow: 4 nets over their transition limit: 3 repeated with 3 buffers along their routes, 0 frozen, 0 unread, the rest left to repair_design
    repair: after  ss setup WNS   0.020 ns, hold WNS   0.413 ns
    repair: after  slew violators 0, capacitance violators 1
    repair: before_shift ss setup WNS   9.019 ns, hold WNS  -0.718 ns
    repair: after_shift ss setup WNS   9.019 ns, hold WNS   0.400 ns
    flow: no router violation in postroute_drc.rpt

The ECO stage's extraction of ``final.odb`` (the same rules) reads -0.107 ns at ss (TNS -1.285 ns), so the routed
changes lost about 0.13 ns of the repair's estimate.

.. image:: r7_routed.png

The picture is ``scripts/layout_picture.tcl`` on r7's ``final.odb``, scaled to 900 pixels.

Sign-off of the base
--------------------

``make signoff`` started the base's sign-off (``signoff run -j 6``) 3 hours 26 minutes after the start, and it took
76 minutes. Its verdict on ``final.odb``::

    OPEN  electrical   15 of 19 items passed, 1984 s
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_tmpl_mem_0/u_macro/dout1[13] 29.99 fF (at most 27.56)
    OPEN  slack        47 of 48 items passed, 1991 s
        fail setup/func/ss_100C_1v60: -0.11122 ns (at least 0), res_ready to u_result/res_data[8]$_DFFE_PP_/DE; 17 of 38702 endpoints miss, by 1.354 ns in all
    FAIL  antenna      0 of 1 items passed, 1625 s
        fail nets: 1 nets break an antenna rule: net514 on met1 at u_ring_node/packet[0][1]$_DFFE_PP_/D (ratio 434.68, at most 400.00)
    FAIL  clocks       16 of 17 items passed, 2724 s
        fail pending/*: nothing fails under the pending row toa_engine:clocks: remove the row
    FAIL  record       11 of 16 items passed, 0 s
    SIGNOFF FAIL toa_engine (not signed off): 24 passed; failed: antenna, clocks, record; open: slack, electrical

Every other check passes, among them drc, lvs, routing, rtl (598 of 45,565 compare points on random cycles), equiv,
gatesim, power (179.9 mW) and IR drop. Hold, recovery and removal are met in both modes at every corner, the shift
mode's removal at the ring reset included, and no pin breaks the transition limit in either mode. The clock slew at
tt passes, so that pending row is removed. The record fails because ``runs/signoff.csv`` still holds run r1's
figures (setup -5.418 ns); a run with ``--record`` renews it once a layout is to be kept.

The one setup miss is a port path. ``res_ready`` enters on the east edge at (3,209, 1,321) um, while global
placement put ``u_result`` at x 540 to 1,000 um, so the input buffer, a ``buf_16`` and a ``buf_12`` carry the
ready signal 2.6 mm west (387, 252 and 126 fF, 2.0 ns together) before the enable logic and the 18-load buffer to
the result registers' DE pins. The post-route stage read +0.020 ns after its repair, with the changed nets
estimated from placement, and the routed layout lost 0.13 ns of that; its setup repair now works to a 0.15 ns
margin. The specification places the result ordering in the middle of the band, which this placement does not
hold; a placement region for ``u_result`` is the fix at the cause and has not been tried.

The antenna net and the SRAM read output over its capacitance limit are each one net. ``net514`` is an input
port's net to ten loads, and global routing gave it 98 um of met1 at the D pin of ``u_ring_node/packet[0][1]``
(guide ``met1 738.3 41.4 834.9 48.3``). Its five diodes, two from the detailed route and three from the post-route
rounds, reach that piece only through met2, so at met1 the checker counts no diffusion::

    Layer: met1  Partial area ratio: 434.68  Required ratio: 400.00 (Side area) (VIOLATED)
    Layer: met2  Partial area ratio:  48.26  Required ratio: 4538.60 (Side area)

With one diode joined at met1 the kit's rule would allow about 2,774. ``repair_antennas -jumper_only`` changed
nothing, and routing the net again from the same guides gave the same wire. The antenna rounds of both stages now
give a net that still fails after its diode round no further diode: its guides on the failing layer that run longer
than three gcells move two layers up and the net is routed again. On a copy of r7's ``postroute.odb`` cropped to
the 1,230 nets around ``net514`` (1 thread), the net went to met3 and passed (met1 7.90 against 400 at the D pin),
and the router ended with no violation; the whole block has not been routed with it.

``scripts/check_clock.tcl`` on sign-off's extraction at ss::

    check_clock: centre_south   2007   3.045   3.478   3.879
    check_clock: SRAM pins        14   3.149   3.346   3.869
    check_clock: insertion 3.879 ns (limit 3.5), skew 0.843 ns (limit 0.7)

r5 had 3.674 and 0.636 ns with the same tree; the latest sinks here are the clock pin of ``u_tmpl_mem_0`` and the
centre south, behind the H-tree arm that detours around that SRAM.

Run r8: the paired clock tree
-----------------------------

Run r8 takes r7's detailed placement with commit a2301cc's tree (a clone of that commit, the earlier stages copied
from r7, so that only the tree and later stages run; 4 threads to global route). The tree has a two-stage trunk
whose last stage is two ``clkinv_16`` on one net, twins on the first two H-tree levels and on arms to nodes moved off
an SRAM, ``clkinv_8`` taps (``clkinv_16`` beyond 300 um), two arms for a last-level quarter of more than 32 heads,
and slower heads on the earliest register groups. The ring tree's leaves are cut to eight registers within
100 um. Sign-off's structure and equivalence checks, run on the trial tree's database, pass with the 46 paired nets
listed as allowed drivers.

The same read-out on both global routes (flow layer RC, parasitics from the global route, at ss):

.. list-table:: Clock at global route, r7 against r8
   :header-rows: 1

   * - figure
     - r7 (tree of r5)
     - r8 (paired tree)
   * - tree stage insertion, skew (ns)
     - 3.832, 0.601
     - 3.510, 0.551
   * - global route insertion max, mean, min (ns)
     - 4.082, 3.631, 3.242
     - 3.678, 3.277, 2.946
   * - global route skew (ns)
     - 0.840
     - 0.732
   * - ring clock pins, worst slew at ss (ps)
     - 263.7
     - 100.8
   * - tree stage setup WNS, TNS (ns)
     - -0.087, -0.263
     - -0.223, -0.511
   * - global route setup after repair (ns)
     - -0.376
     - -0.513

r7's read-out of 4.082 ns came to 3.879 ns on sign-off's extraction. r8's detailed route (6,819 s, restarted at
8 threads, one antenna net left) was extracted by its post-route stage with the same rules as sign-off, and
``scripts/check_clock.tcl`` on that extraction at ss reads::

    check_clock: centre_south   2004   2.976   3.375   3.746
    check_clock: all           14376   2.973   3.327   3.746
    check_clock: insertion 3.746 ns (limit 3.5), skew 0.773 ns (limit 0.7)

So the paired tree took 0.13 ns off r7's insertion and 0.07 ns off its skew, and still misses both. The latest
sinks (3.746 ns) are lane 0's solve registers behind ``u_datapath_gate/u_cell_clone_145``, whose clock pin sees
320 ps at ss, driven by the ``clkinv_16`` tap ``clock_tap_1_2_2_7`` 300 um away at its node; the earliest (2.973 ns)
are register-file flops. Placing a tap whose heads lie far from the node at the heads' centre, instead of at the
node, is the next change; it has not been tried. The paired stages cost setup, because the timer credits clock
reconvergence only down to the last pin that launch and capture share, and the two inverters of a pair are two
pins. The latest sinks of r8 are lane 0's solve registers behind ``clock_tap_1_2_2_7``, a ``clkinv_16`` tap 300 um
from its gates, whose gate clock pins reach 226 ps at tt on this read-out, over the 150 ps clock slew limit; a tap
placed at its heads' centre would shorten that net. The detailed route of r8 was stopped once by the kernel's
out-of-memory killer while both of r7's sign-off runs and its ECO were running (r8 ran with a raised OOM score for
that reason) and was restarted at 8 threads.

ECO on r7
---------

``make signoff`` ran the ECO stage beside the base's sign-off. With 60 ps of hold uncertainty the shift session
found nothing to repair (hold +0.357, +0.127 and +0.043 ns at ss, tt and ff). The functional session read 695 pins
over the ECO's 1.0 ns transition bar and -0.107 ns of setup at ss on its own extraction of ``final.odb``; the
route-following pass repeated 33 of 69 nets with 45 buffers, and the session ended with 1 pin over the bar, 94 new
and 50 resized cells and 282 nets to route again::

    repair: before_func slew violators 695, capacitance violators 1
    flow: 69 nets over their transition limit: 33 repeated with 45 buffers along their routes, 0 frozen, 0 unread, the rest left to repair_design
    flow: repair added 94, resized 50, moved 28 and removed 0 cells, none of them frozen
    repair: after_func slew violators 1, capacitance violators 1

The route step did not converge. The route of the changed nets held at 771 violations for 60 iterations, and the
full reroute from the guides, which converged on r5's post-route database, came to the same 771 (654 shorts and
117 spacing violations on met1 to met3) and held there for 59 iterations. The nets named most often are the new
repeater nets (``route_repeater_31_net15563`` in 33 violations) and other nets made by the stage, most of them
scan-enable nets with 20 loads; supply nets appear in 48. The placement of ``eco_repair.odb`` is legal, and the
incremental global route left no overflow (it wrote no congestion report). The stage was stopped in its antenna
rounds, so the ECO's sign-off did not run.

The 771 are not open violations but markers kept from a route that stopped partway. The first route of the changed
nets ended with the router's own error in its second iteration, at 771 markers::

    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/tag_first\[2\]$_DFF_PN0_/RESET_B does not have access point

``route_in_detail`` then freed that net and called the router again in the same session, which kept the markers.
The next route already reported 771 before its first iteration, and so did the full reroute after every wire was
removed; from the seventh iteration on each iteration took no CPU time, because the router found nothing to work
on in its regions. r5's post-route route shows the same pattern at 1,300 (``Completing 10% with 1300
violations`` before its 0th iteration). A fresh OpenROAD session on a copy of ``eco_repair.odb``, set up as the
route step is and with that pin's net freed, routed the changed nets to no violation in six iterations (4
threads, 1,305 s with pin access)::

    iterations 0 to 6: 6283, 810, 657, 44, 5, 5, 0

So a retry after DRT-1231 has to run in a new session (write the database, start the step again on it). Commit
54545dc does that: ``route_in_detail`` writes ``eco_route_retry.odb`` and exits with code 75, and
``flow/route_step.sh`` starts the route step again on it. The ECO's route step of 54545dc, run on a copy of r7's
``eco_repair.odb`` (4 threads, beside the release run, 71 minutes), stopped on the same pin in the second iteration
of its first attempt, started again, and routed to no violation. Its antenna rounds placed diodes on 12 nets, and
in the second round lifted ``net514``, the net that the base's sign-off failed, two layers; the antenna check then
found no net over its ratio::

    flow: freed the nets of 1 pins without access point, wrote .../eco_route_retry.odb, routing again in a new session
    route_step: attempt 1 stopped on pins without access point, starting attempt 2
    attempt 2, iterations 0 to 6: 6283, 810, 657, 44, 5, 5, 0
    flow: lifted 6 guides of net514 from met1 to met3
    [INFO ANT-0002] Found 0 net violations.
    flow: no router violation in eco_drc.rpt

That database was not signed off; the release run's ECO replaces it.

Own checks
----------

``make checks`` then ran on r7's ``final.odb``. ``scripts/scan_shift.py`` passes: every one of the nine chains
shifts its pattern through (1,795 or 1,796 flops on ``clk``, 143 on ``ring_clk``), and none inverts.
``scripts/xprop.py`` fails, because Icarus cannot compile the residual unit since its registered selects (9985e76)
are indexed by a loop variable inside a structure array: ``toa_residual.sv:281: error: A reference to a net or variable (`lane') is not
allowed in a constant expression``. The four-state run had therefore not run on any RTL after 9985e76. The script now
has Yosys read the RTL (``read_slang --no-proc --keep-hierarchy``) and write it as a Verilog model
(``write_verilog -sv``, processes kept, nothing mapped), which Icarus simulates: on the current RTL it passes
(13,900 samples, 0 failures, 2,102 cycles), and on a copy with ``res_valid``'s reset removed it fails with 3,274
findings. On RTL b35b479 the model and the source gave identical waveforms on the top three levels (1,414
signals). The conversion is not proven equal in general: a read with an unknown index keeps the bits on which all
entries agree, and a write with an unknown index makes the masked bits unknown, where Icarus on the source would
give all bits unknown and skip the write. ``scripts/check_clock.tcl`` fails on the insertion and skew given above.

The result link at its pins
---------------------------

The result unit has as many nets to the scheduler in the west third (67) as to its pins on the east edge (66), and
256 short nets to the residual unit's result registers, which the lanes' 120 nets hold near x 680 um, so wire length
alone left it there and ``res_ready`` is one net of 66 that the placer cannot tell from the others. Global placement
now holds the 64 registers that drive ``res_*`` outputs beside their pins (and stops unless it finds exactly 64; it
failed as it should on r7's ``repair.odb``, whose pins are driven by buffers). On a copy of r7's ``scan_replace.odb``
at 1 thread the registers and their group logic moved to x 3,122 to 3,188 um, the ``res_ready`` net shrank from
2,712 to 15 um of half-perimeter and the ``res_data`` pin nets from 159,971 to 1,860 um; the placer's final
half-perimeter fell from 6.440e6 to 6.281e6 um, and its estimated congestion rose 0.6%. At 8 threads the stages
through scan stitching, sign-off's early check and the placement check pass. Later stages were not run. Two
costs are expected and not yet measured: the 64 result wires now run from ``stage_data`` to the output registers
within a cycle instead of from the registers to the pins under the 6.1 ns output budget, and ``res_valid`` reaches
``stage_load`` in the hub and returns east to ``group_stage_valid``, about 5 mm of wire in one register-to-register
path.

r8's post-route stage (a2301cc's, without the 0.15 ns margin) read -0.112 ns at ss on its own extraction before
repair (r7 -0.038 ns), with hold -0.010 ns at ff, and +0.009 ns after, with no transition or capacitance
violator::

    repair: before ss setup WNS  -0.112 ns, hold WNS   0.242 ns
    repair: before ff setup WNS   3.652 ns, hold WNS  -0.010 ns
    repair: after  ss setup WNS   0.009 ns, hold WNS   0.287 ns
    repair: after  slew violators 0, capacitance violators 0

The pairs thus cost about 0.07 ns of setup on the routed layout, as the tree stage foresaw.

Run r9: main at ec794a4 to global route
---------------------------------------

Run r9 builds commit ec794a4 (result link registers held at their pins, the paired tree, the post-route margin and
the antenna lift) from scratch in a clean clone at 8 threads, to global route only. Global placement held the 64
result registers at the east edge, and ``u_result`` no longer fails on the port path. The tree stage read
3.471 ns and 0.556 ns (setup -0.174 ns). Global route ended at -0.679 ns (TNS -16.4 ns), against r7's -0.376 ns::

    flow: groute after repair round 2 setup at ss: WNS -0.559 ns, TNS -13.300 ns
    flow: groute setup at ss: WNS -0.679 ns, TNS -16.427 ns

The failing endpoints lie in the lanes (the model multiplier's low product, -0.679 ns in lane 1, and the solve
unit's normalizing shift, -0.47 to -0.60 ns) and at one ``u_result`` endpoint inside the unit (``reply_lane[0]`` to
``stage_data[53]``, -0.182 ns). The lanes' paths lose the reconvergence credit of the pairs, which the post-route
repair recovered on r8 (-0.112 to +0.009 ns).

Partial sign-off of r8
----------------------

r8 (a2301cc, without the result registers at their pins, the post-route margin or the antenna lift) was taken to
the GDS (post-route 2,697 s; its route converged and its antenna rounds ended with no net over) and signed off for
antenna, parasitics, slack and electrical only (``--only``, ``-j 7``)::

    PASS  antenna      1 of 1 items passed, 272 s
    FAIL  electrical   19 of 20 items passed, 1268 s
        fail pending/*: nothing fails under the pending row toa_engine:electrical: remove the row
    OPEN  slack        45 of 48 items passed, 1273 s
        fail setup/func/ss_100C_1v60: -0.18751 ns (at least 0), res_ready to u_result/res_data[15]$_DFFE_PP_/DE; 19 of 38702 endpoints miss, by 1.876 ns in all
        fail hold/func/ff_n40C_1v95: -0.001735 ns (at least 0), u_residual/g_slice[3].accumulator_select[14]$_DFF_P_/Q to g_lane[0].u_lane/u_solve/solved_e[35]$_DFFE_PP_/SCD; 1 of 38624 endpoints miss

Every transition and capacitance limit is met, and no antenna net is left. Setup misses on the same port path as
r7 (the hold at the pins is not in r8), and one scan-data input misses hold at ff by 1.7 ps in both modes, which the
pairs' lost reconvergence credit explains; the post-route stage's hold margin of 15 ps was taken on its own
extraction. The clock checks did not finish before the session's end and are not reported.
