Detours: short nets routed far round, and incremental global routes on a routed block
=====================================================================================

Run rel2 (runs/rel2.rst) left two kinds of transition and capacitance miss that the repair steps could not see,
because ``repair_design`` plans on a Steiner tree of the net's pins and both misses lie in the route, not in the
tree.

Cause
-----

**SRAM outputs on the base.** Sign-off of rel2's base found ``u_tmpl_mem_1`` ``dout0[25]`` at 90.4 fF and
``dout0[0]`` at 64.0 fF against the SDC's 27.56 fF. Their nets, ``tmpl_read_data[89]`` and ``tmpl_read_data[64]``,
join the pin on the macro's top edge (met4, reaching 1.06 um into the macro) to capture registers about 14 um above
it, and the detailed route ran 456 um and 355 um. Both detours are already in ``droute.odb``, so the post-route
stages inherited them. The global route's guides of ``tmpl_read_data[89]`` go up on met4 in the pin's
gcell, east on met3 along the gcell row that overlaps the macro's top edge to the gcell past the macro's east end
(x = 1,933 um), up on met2 and back west on met1 to the registers; the wire follows them with 213 um of met3 and
190 um of met1. Why the global route left the direct gcells was not traced; the net ``tmpl_read_data[88]``
beside it took the direct path. The post-route repair step read both
pins over their limit on its own extraction, and ``repair_design`` changed nothing on them: its Steiner tree of a
14 um net is far inside the limit.

**Incremental global routes on a routed block.** Every repair step on a routed database routes its changed nets
again, first with an incremental global route. The routed block leaves few gcells with room, and the incremental
route takes new nets far round. Measured on the guides that rel2's stages stored (guides from the centre of their
first gcell to that of their last, against the half perimeter of the pins' box; a net counts when its guides are
more than three times that span and 100 um longer):

.. list-table::
   :header-rows: 1

   * - database of run rel2
     - nets rerouted
     - guided far round
   * - ``postroute_placed.odb`` (base, post-route repair)
     - 64
     - 1 (``net15571``, 186 um for pins 23 um apart)
   * - ``eco_repair.odb`` (ECO, functional repair)
     - 376
     - 4 (worst ``net6135``, 5.09 mm for 704 um)
   * - ``eco_settle.odb`` (ECO, settle step at 20%)
     - 1,441
     - 34 (worst ``net11977``, 5.13 mm for 568 um)

Sign-off of rel2's ECO found 243 pins over 1.0 ns at ss. The worst, 6.08 ns at ``ANTENNA_4621`` and the SCE pins
of ``u_residual/operand[20..22]``, lie on ``net11977``, a ``buf_12`` repeater net that the settle step made; its
wire runs 4.60 mm for pins 568 um apart. Of the 36 nets over a limit at ss on sign-off's extraction, the fourteen
longest wires (2.4 to 4.6 mm, for pins 0.51 to 1.77 mm apart) are all driven by buffers that a repair step placed
(``wire*``, ``gain*``, ``load_slew*``, ``route_repeater*``).

Changes (``flow/routed_repair.tcl``)
------------------------------------

* ``find_detours`` lists every net over its transition or capacitance limit on the routed extraction whose pins span
  at most 100 um and whose wire is more than three times that and 100 um longer. ``reroute_detours`` removes the wire
  of each after the incremental global route and guides it within the box round its pins (``box_guides``: the pins'
  box widened by two gcells, one guide on every layer from li1 to met4), so that the next detailed route joins it
  there. The repeater pass skips these nets. Used in the post-route repair step, the ECO's functional step and the
  settle step.
* ``box_detoured_guides`` runs after every incremental global route (``end_incremental_route``): each rerouted net
  guided more than three times its pins' span and 100 um longer is guided within its pins' box instead.
* A net whose pins' box reaches more than 5 um into an SRAM keeps its route, since it must go round the macro.
  The SRAM's own pins reach 1.06 um into it; a first version with a 1 um allowance kept both SRAM outputs (trial 2's
  functional step, below).
* ``flow/route_settle.sh`` runs two settle rounds: the second times the route of the first round's changes.

Trial 1: the base's SRAM outputs
--------------------------------

On rel2's ``postroute.odb`` (the base after its settle step), in a scratch folder, 4 threads: extraction at ss with
the kit's rules, ``find_detours``, ``reroute_detours`` and the route step's ``route_changed_nets``, then a new
extraction at ss.

* ``find_detours``: 3 nets over a limit (the two SRAM outputs and ``g_lane[2].u_lane/u_solve/_12150_/Y``, 1.52 ns,
  the base's open transition miss), 2 of them detoured.
* The detailed route ended with no violation and no antenna violation; it took 1,092 s, which includes the 22 clock
  nets with a non-default rule that the route step always frees.
* ``tmpl_read_data[89]``: 456.1 um of wire before, 23.2 um after; ``tmpl_read_data[64]``: 354.9 um before, 20.9 um
  after. Neither SRAM pin is over its capacitance limit on the new extraction at ss; the one pin left over a limit is
  ``_12150_/Y`` (1.52 ns, 0.14 pF), which the settle step's second repeater pass (28911fc) addresses and which this
  trial did not repair.

Only ss was extracted, and sign-off was not run on the trial's database.

Trial 2: the ECO with both changes and two settle rounds
--------------------------------------------------------

Rel2's ECO from its ``eco_shift.odb`` and base parasitics (``/var/cache/toa/t1``, the working tree of this change,
4 threads): the functional step, then ``flow/route_settle.sh`` with two settle rounds. The first version's 1 um
SRAM allowance was in effect for the functional step, so it kept both SRAM outputs' detours; the settle steps ran
with 5 um.

.. list-table::
   :header-rows: 1

   * - step
     - setup at ss (ns)
     - hold at ff (ns)
     - pins over 1.0 ns (own extraction)
     - cells changed; nets rerouted; guided in their box
   * - functional step, after repair (changed nets estimated)
     - +0.089
     - +0.017
     - 15 slew and 2 capacitance violators
     - 128 added, 63 resized, 33 moved; 370; 4 by their guides
   * - settle round 1, on the routed result
     - +0.027
     - +0.004
     - 30 slew, 2 capacitance (the SRAM outputs)
     - 89 added, 55 resized, 22 moved; 290; 4 by their guides, 2 detoured SRAM outputs freed
   * - settle round 2, on round 1's route
     - +0.081
     - +0.018
     - 21 slew, 0 capacitance
     - 11 added, 4 resized; 30; none
   * - sign-off of the result (timing checks only)
     - +0.074
     - +0.012 (with 60 ps)
     - 7 at ss in each mode (worst 1.051 ns, ``ANTENNA_4091`` and the SCD pin of
       ``g_lane[0].u_lane/product_y_ds[13]``), none at tt and ff; capacitance met
     - ``scripts/check_eco.tcl``: 424 of 210,466 touched (0.20%), longest move 7.78 um, 5 hold buffers (50.0 um2);
       PASS

Sign-off ran ``signoff run signoff/toa_engine_eco.toml --only slack,electrical,parasitics,corners -j 6`` on the
trial's ``eco.odb``; its other checks were not run on it. Slack fails only on its pending row, which had nothing
left to hold. Rel2's own ECO, with one settle round at 20%, changed 645 cells and rerouted 1,347 nets in its settle
step, and sign-off found 243 pins over 1.0 ns (worst 6.08 ns) and hold at -9.5 ps at ff.

The trial differs from rel2's ECO in three ways at once: the settle margin (10%, as at main, against rel2's 20%),
the detour guides and the second settle round; it does not separate their shares.

Route times of the trial at 4 threads: first route 42 minutes, second (after round 1) 47 minutes, third (after
round 2, 30 nets) 42 minutes. The detailed route of a few nets costs about as much as that of many, so a settle
round adds its extraction and repair (about 10 minutes here) and a full route step.

What the trials show
--------------------

Both kinds of detour are cleared at their cause, the guides, rather than by more repair: the SRAM outputs come back
to 23 and 21 um, and with the incremental global route's detours guided within their boxes and a second settle
round the ECO goes from 243 pins over 1.0 ns (worst 6.08 ns) and a hold miss to 7 pins at 1.051 ns with hold met,
while touching fewer instances (424 against rel2's 1,042). The 7 pins are left; they were not traced. The base was
tried only on the SRAM outputs (trial 1); the whole post-route stage with these changes has not run on a base.
