Run rel8: a clean rebuild of rel7's base, and the ECO repairs' global-route estimates tried on its route
=====================================================================================================

Run rel7's layouts were lost with the machine that held them, so run rel8 lays out the base of f80b014 again from
an empty build folder, with the scripts of 6baaae2 (the base's scripts are those of 7de3a2f). The ECO cannot start
before the base's post-route stage ends, so its settle step's estimates were tried on this run's detailed route
first (below).

Set-up
------

A clone of main at 6baaae2 in ``/var/cache``, empty ``build/``, ``make layout FLOW_THREADS=12`` started at 06:23
UTC on 2027-01-01, alone on the machine until the detailed route.

Stages up to the global route
-----------------------------

Synthesis 428 s, floorplan 12 s, pins 5 s, taps 5 s, power grid 53 s, scan replacement 16 s, global placement
695 s, scan stitching 21 s, repair 1,132 s, detailed placement 142 s, tree 530 s and global route 7,206 s (rel7:
4,939 s; this machine ran the same single-threaded repair rounds more slowly). 14,521 scan flops, 46.9%
utilization. Every figure that the stages print repeats run rel7's::

    flow: cts clk insertion at ss over 14392 sinks: min 3.000 mean 3.321 max 3.576 ns, skew 0.576 ns
    flow: cts setup at ss: WNS -0.054 ns, TNS -0.109 ns
    flow: cts hold WNS: ss 0.282 ns, ff 0.042 ns
    flow: groute before repair setup at ss: WNS -2.587 ns, TNS -344.220 ns
    flow: groute after repair round 2 setup at ss: WNS -0.597 ns, TNS -12.635 ns
    flow: groute setup at ss: WNS -1.458 ns, TNS -15.995 ns
    flow: groute hold WNS: ss 0.384 ns, ff -0.012 ns
    flow: groute violators: 154 slew and capacitance pins

so a rebuild from committed files at 12 threads gives rel7's tree and global route, whose stages before the tree
rel7 had taken from rel6's clone.

Detailed route and post-route stage
-----------------------------------

Detailed route 8,916 s (rel7: 3,956 s), no router violation. The post-route stage started at 11:42 UTC and reads
what rel7's read: -0.837 ns of setup at ss and +0.020 ns of hold at ff on the flow's extraction of ``droute.odb``,
with 125 transition and 11 capacitance pins over their limits; its repair step reached +0.070 ns on estimates for
the changed nets (61 added, 6 resized, 4 moved), and the shift session -0.670 to +0.332 ns at ss, all as in rel7.
The stage's settle rounds were still running when this record was written; at this machine's pace the base's
``final.odb`` and its sign-off would come after the end of the session, so rel8 gives no layout of its own yet,
and rel7's layouts (7de3a2f and 4073ba1) remain the last finished ones.

The ECO's repairs on global-route estimates, tried on this detailed route
--------------------------------------------------------------------------

Run rel7's ECO lost its setup margin where a repair changed a pin on a long routed net and timed it on a placement
estimate far below its route (runs/rel7.rst): ``g_lane[3].u_lane/_05410_``, 260 fF routed, is 122 fF on the
placement estimate of this run's tree stage. The repair that was tried instead times every net that a repair
changes on its global route: the routed database's stored guides are loaded as the routes of its nets
(``grt::have_routes``) before ``global_route -start_incremental``, and the source is set to ``global_routing``.
It was tried with a scratch script outside the repository that runs the flow's ``settle_routed`` procedure once on
a copy of this run's ``droute.odb`` (2 threads, beside the post-route stage), once with the stock placement source
and once with the global-route source:

* Placement source: the round ran in 709 s, repeated 16 nets with 41 buffers, changed the pins of 87 nets and
  read +0.002 ns of setup at ss on its estimates (from -0.837 ns on the extraction).
* Global-route source: guides loaded in 15 s, and the session then stopped on SIGFPE in
  ``dpl::Opendp::pointOffMacro``, within ``insert_buffer`` of the first repeated net. With that source the resizer
  legalizes every cell that it adds or resizes through the detailed placer, whose grid the session had not built.
* Global-route source, with ``check_placement -verbose`` first to build that grid (it passed in 3 s), on the same
  extraction: the 16 nets were repeated as with placement, and ``repair_design`` then stopped with RSZ-0074 on
  ``g_lane[0].u_lane/u_model_mul/_0013_``, a two-pin net whose global route reached one of its pins.

* Global-route source with ``check_placement -verbose`` first and without loading the stored guides: the same
  16 nets were repeated, and ``repair_design`` stopped with RSZ-0074 on ``g_lane[1].u_lane/u_solve/_07201_``, a
  five-pin net that no repair had touched: its route reached one of its pins.

So the global-route source does not yet run through a settle round on a routed database. ``repair_design`` builds
its buffer trees for any net over a limit from that net's global route, and on a routed database a net that no
repair touched has either no global route (guides not loaded) or its stored guides, which can miss a pin (guides
loaded); it has no fallback for that, where the flow's setup repair repeats without rebuffering after RSZ-0074.
Not done: timing only the setup and hold repairs on global routes and ``repair_design`` on placement, the shift and
functional steps on this source, and any ECO on it. The
ECO's scripts stay those of 4073ba1, and its setup miss stays open.
