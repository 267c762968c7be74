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
