TOA engine integration
======================

``toa_engine`` is one flat sky130hd block of 3,210 x 2,140 um with seven 512x32 SRAMs. It runs at 82 MHz on
``clk``, takes reply descriptors and pulse windows from the pulse detector on its west edge, returns results to the
host interface on its east edge, and is configured over a 10 MHz register ring on ``ring_clk`` at its south edge.
This document gives what you need to place, connect and time the block in the chip. The ports, fields and
registers are defined in the TOA engine interface, and the floorplan and timing budget in the TOA engine
specification.

The block is delivered in two revisions, the base revision and the ECO revision of the next stepping (see
Revisions). Both have the same outline, pins, supply straps and clock tree.

Hand-off views
--------------

``make handoff`` writes the views of the base revision into ``build/handoff/base/``, and
``make handoff REVISION=eco`` those of the ECO revision into ``build/handoff/eco/``. The target reads the
revision's routed database and its GDS, and runs one OpenROAD session for the layout views, one for each corner's
parasitics and one for each corner and mode's timing model. It then reads the views back and checks them (see
Checks on the views). Views for a release should be built with ``HANDOFF_SPEF_DIR`` set to the ``parasitics``
folder of the sign-off run on the same database, so that they carry the extraction on which the block was signed
off. On run r8's database (commit a2301cc) and two threads the target took 8 minutes with sign-off's parasitics and
11 minutes with its own extraction, in at most 2.3 GB; on run rel3 (commit c2c3bbc) it took 545 s for the base and
507 s for the ECO revision with each sign-off's parasitics, and every view passed its checks. Run rel4 (commit
27ada5d) built the base's views in 417 s; every view passed its checks, its log printed the same figures as rel3's,
and its timing models differ from rel3's by at most 0.45 ps in any arc, so the base figures below hold for both runs. Run rel3's ECO model
sessions read setup +0.066 ns at ss and hold +0.299, +0.062 and +0.001 ns at ss, tt and ff in ``func`` mode, with
its 60 ps of hold uncertainty; run rel4's ECO views took 423 s, passed every check, and their model sessions read
setup +0.050 ns at ss and hold +0.309, +0.069 and +0.011 ns. Run rel7 (f80b014's RTL, scripts of 7de3a2f) built
the base's views with sign-off's parasitics in 483 s; every view passed its checks, the pins lie on the same edges
(103 west, 66 east, 40 south), and the ``func`` model sessions read setup +0.003, +2.746 and +3.689 ns and hold
+0.386, +0.122 and +0.039 ns at ss, tt and ff, with a mean register arrival of ``clk`` of 2.897, 1.681 and 1.146 ns.
Its ECO revision's views have not been built yet. The tables below keep rel3's and rel4's figures (the RTL before
f80b014), since no release has been built on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 45 12 13

   * - file
     - contents
     - corners
     - modes
   * - ``toa_engine.gds``
     - layout, with the kit's cell layouts and the SRAM layout merged in
     -
     -
   * - ``toa_engine.lef``
     - abstract: signal and supply pins, and an obstruction over the whole block on every layer it uses
     -
     -
   * - ``toa_engine.v``
     - netlist without fill, decap and tap cells
     -
     -
   * - ``toa_engine_pg.v``
     - netlist with supply pins, decap and tap cells, without fill cells
     -
     -
   * - ``toa_engine_<corner>.spef``
     - parasitics of the routed layout
     - ss, tt, ff
     -
   * - ``toa_engine_<mode>_<corner>.lib``
     - timing model of the block (library ``toa_engine_<mode>_<corner>``, cell ``toa_engine``)
     - ss, tt, ff
     - func, shift
   * - ``toa_engine_<mode>.sdc``
     - the block's constraints without the input driving cell, self-contained, with each port budget's reference
       register resolved at ss
     -
     - func, shift
   * - ``toa_engine_pins.rpt``
     - every signal pin with its edge, layer and position
     -
     -

.. list-table:: Corners
   :header-rows: 1
   :widths: 10 30 30 30

   * - corner
     - standard cells
     - SRAM
     - extraction rules (kit's OpenRCX)
   * - ss
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - typical view (1.8 V, 25 C)
     - max
   * - tt
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - typical view
     - nom
   * - ff
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - typical view
     - min

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0, as in the block's functional sign-off. In ``shift``
mode both are 1 and both clocks run at 40 ns. Each timing model is written in a session that holds only its own
corner, because with several corners loaded the fast model takes the slow clock-to-output delay and hides hold
misses at the chip level. The models are written without a driving cell on the inputs, since the tool would count
the clock port's driver into every arc. Your own drivers and loads then apply at the ports, and every output arc is
a table over load. The SRAM has only a typical view, so the block's own paths through the SRAMs are estimates at ss
and ff. These paths are internal to the block and do not appear in the models.

Without ``HANDOFF_SPEF_DIR`` the stage extracts the routed database itself with the kit's rules of each corner.
This serves early views, but it does not equal sign-off's extraction:

.. list-table:: Worst slack of run r8's func mode at ss, by source of parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - parasitics
     - setup WNS (ns)
     - hold WNS (ns)
   * - sign-off's extraction
     - -0.107
     - +0.267
   * - extraction by the hand-off stage
     - -0.047
     - +0.302

With sign-off's parasitics of run rel3's base, the model sessions read setup +0.077 ns and hold +0.322 ns at ss,
+2.532 and +0.076 ns at tt and +3.545 and +0.017 ns at ff in ``func`` mode, and setup +8.979, +10.682 and
+11.305 ns in ``shift`` mode with the same hold figures; sign-off of rel3 reports +0.077 ns setup and +0.029 ns hold
over every corner and mode. The comparison of both sources of parasitics below was made on run r8 only.

Read with ``toa_engine.v`` and sign-off's ss parasitics in a fresh session, ``toa_engine_func.sdc`` of run r8 gives
the first row's figures at ss (-0.107 ns setup, +0.267 ns hold), and ``toa_engine_shift.sdc`` gives +9.139 ns and
+0.267 ns. Sign-off of run r8 reports -0.188 ns and +0.285 ns in ``func`` mode and +9.139 ns and +0.285 ns in
``shift`` mode. Both worst paths start at an input (``res_ready`` for setup, ``desc_valid`` for hold), and the
hand-off constraints carry no driving cell there, so their slacks differ from sign-off's by the delay of that cell.

Placement
---------

The abstract is a ``CLASS BLOCK`` macro of 3,210 x 2,140 um. It obstructs the wells, li1 and met1 to met5 from the
origin to (3,210, 2,135.87) um in run r8, because met1 to met4 are routed throughout the block and met5 carries its
supply straps. The chip can route nothing over the block. Place the block in R0 with its west edge toward the pulse
detector and the chip's clock root, so that ``clk`` at the southwest corner lies next to the root and the result
link faces the host interface.

Inside the outline, the northeast corner (east of 3,004 um and above 1,620 um) holds no cell rows, because it is
the farthest point from the clock entry. Cell rows also stop 10 um short of each SRAM at its sides and 5.44 um above
and below it. Both keep-outs lie within the block's obstruction and need nothing from the chip. The SRAMs stand in
two rows, the south row at y 53.5 to 470.0 um and the north row at y 1,668.1 to 2,084.6 um (specification,
Floorplan).

Pins
----

Signal pins sit on three edges, four routing tracks apart, with bit 0 of every bus at the lowest coordinate. Pins on
the west and east edges are met3 rectangles of 0.8 x 0.3 um, and those on the south edge are met2 rectangles of
0.14 x 0.485 um. The north edge has no signal pin. Positions are from run r8's database, read by the hand-off stage,
and equal those of run r1. Run rel3's hand-off found the same counts per edge (103 west, 66 east, 40 south, 0 north),
and its check matched all 211 pins of the abstract to rel3's database.

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 8 24 24

   * - edge
     - pins
     - dir
     - layer
     - x (um)
     - y (um)
   * - west
     - ``clk``
     - in
     - met3
     - 0 to 0.8
     - 85.87 to 86.17
   * - west
     - ``rst_n``
     - in
     - met3
     - 0 to 0.8
     - 88.59 to 88.89
   * - west
     - ``desc_valid``
     - in
     - met3
     - 0 to 0.8
     - 450.35 to 450.65
   * - west
     - ``desc_ready``
     - out
     - met3
     - 0 to 0.8
     - 453.07 to 453.37
   * - west
     - ``desc_data[63:0]``
     - in
     - met3
     - 0 to 0.8
     - 455.79 to 627.45
   * - west
     - ``win_valid``
     - in
     - met3
     - 0 to 0.8
     - 806.67 to 806.97
   * - west
     - ``win_ready``
     - out
     - met3
     - 0 to 0.8
     - 809.39 to 809.69
   * - west
     - ``win_header``
     - in
     - met3
     - 0 to 0.8
     - 812.11 to 812.41
   * - west
     - ``win_data[31:0]``
     - in
     - met3
     - 0 to 0.8
     - 814.83 to 899.45
   * - east
     - ``res_valid``
     - out
     - met3
     - 3,209.2 to 3,210
     - 1,318.03 to 1,318.33
   * - east
     - ``res_ready``
     - in
     - met3
     - 3,209.2 to 3,210
     - 1,320.75 to 1,321.05
   * - east
     - ``res_data[63:0]``
     - out
     - met3
     - 3,209.2 to 3,210
     - 1,323.47 to 1,495.13
   * - south
     - ``ring_clk``
     - in
     - met2
     - 16.26 to 16.40
     - 0 to 0.485
   * - south
     - ``ring_rst_n``
     - in
     - met2
     - 18.10 to 18.24
     - 0 to 0.485
   * - south
     - ``ring_in_valid``
     - in
     - met2
     - 19.94 to 20.08
     - 0 to 0.485
   * - south
     - ``ring_in_data[7:0]``
     - in
     - met2
     - 21.78 to 34.80
     - 0 to 0.485
   * - south
     - ``ring_out_valid``
     - out
     - met2
     - 36.50 to 36.64
     - 0 to 0.485
   * - south
     - ``ring_out_data[7:0]``
     - out
     - met2
     - 38.34 to 51.36
     - 0 to 0.485
   * - south
     - ``scan_en``
     - in
     - met2
     - 80.66 to 80.80
     - 0 to 0.485
   * - south
     - ``test_mode``
     - in
     - met2
     - 82.50 to 82.64
     - 0 to 0.485
   * - south
     - ``scan_in[8:0]``
     - in
     - met2
     - 84.34 to 99.20
     - 0 to 0.485
   * - south
     - ``scan_out[8:0]``
     - out
     - met2
     - 100.90 to 115.76
     - 0 to 0.485
   * - west, east
     - ``VDD``, ``VSS``
     - inout
     - met5
     - 0 to 3,210
     - see Supplies

Supplies
--------

``VDD`` and ``VSS`` are met5 straps that run east to west over the whole width of the block. Each strap is 1.6 um
wide, and each net repeats at a pitch of 27.2 um: 78 ``VSS`` straps from y = 23.68 um and 77 ``VDD`` straps from
y = 37.28 um. Every strap is a pin over its full length, with a pin of 1.6 x 1.6 um at each end on the west and east
edges. The straps feed the block's met4 straps and met1 rails, and the met5 grid over each SRAM feeds its
``vccd1`` and ``vssd1`` ring.

Connect the chip's grid to both ends of every strap. The block's static drop is analysed with both ends of each
strap on the west and east edges as the sources, and its figure holds only when the chip feeds the straps there.
The specification allows the block 3% of the supply on each rail at ss, with each SRAM taken at 3 mW
(specification, Power grid). The drops of the chip's grid and the block's grid add, so the drop of the chip's grid
up to the strap ends must fit in the chip's own budget less the block's share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - specification
     - run rel3 (base)
   * - power at ss (SRAMs, clock)
     -
     - 180.6 mW (52.9 mW, 42.2 mW)
   * - static drop per rail at ss, fed at both strap ends
     - at most 3% (48 mV)
     - VDD 0.58% (9.31 mV), VSS 0.57% (9.15 mV)

Clocks
------

``clk`` enters on the west edge at y = 86 um, next to the chip's clock root beside the detector. ``ring_clk`` enters
on the south edge at x = 16.3 um and is asynchronous to ``clk``. Every crossing between the two clocks is
synchronized inside the block, so the chip needs no timing relation between them.

The port budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin. In
``toa_engine_func.sdc`` each input and output delay therefore names a reference register, the one whose clock
arrival lies nearest the mean. Balance the detector's and the host interface's clocks against that mean arrival. The
specification sets the targets below. Run rel3's tree keeps its port registers within the window and its skew
within 0.7 ns, and misses the insertion by 0.04 ns. Arrivals and model arcs are taken with an ideal edge at the clock pin,
as the models see it. Insertion and skew come from the clock check of ``make checks``, which drives the clock pin
with the SDC's ``buf_4`` and counts every register and SRAM clock pin. The port registers' offsets come from
sign-off's clock check.

.. list-table:: Clock insertion of run rel3's base, sign-off's extraction
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - figure
     - specification
     - ss
     - tt
     - ff
   * - mean register arrival of ``clk`` (ns)
     -
     - 2.906
     - 1.696
     - 1.162
   * - earliest and latest arrival of ``clk`` in the model (ns)
     -
     - 2.47 and 3.14
     - 1.44 and 1.86
     - 0.98 and 1.27
   * - insertion and skew of ``clk``, SRAM clock pins included (ns)
     - at most 3.5 and 0.7 at ss
     - 3.540 and 0.654
     -
     -
   * - port registers of ``clk`` from the mean (ns)
     - at most 0.5
     - 0.409
     - 0.232
     - 0.162
   * - mean register arrival of ``ring_clk`` (ns)
     -
     - 1.062
     - 0.610
     - 0.409

The models give the earliest and latest arrival as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk`` and ``ring_clk``. At the ports, run rel3's base models read as follows.

.. list-table:: Port arcs of run rel3's base func models, from the ``clk`` pin
   :header-rows: 1
   :widths: 40 20 20 20

   * - arc
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - setup at ``desc_data[0]``
     - 0.78
     - 0.66
     - 0.49
   * - hold at ``desc_data[0]``
     - 1.06
     - 0.78
     - 0.56
   * - clock to ``res_data[5]`` without load, latest
     - 3.99
     - 2.21
     - 1.48
   * - clock to ``res_data[5]`` without load, earliest
     - 3.78
     - 2.16
     - 1.46

A negative setup value means that the data may arrive after the clock edge at the ``clk`` pin, because the
capturing register sees that edge one insertion delay later. For the same reason the data must stay stable for the
hold value after that edge, which the chip meets by balancing the detector's clock against the block's mean arrival
rather than against the ``clk`` pin. Sign-off's own report of run rel3, with the SDC's ``buf_4`` driving the clock
pin, gives a mean arrival of 3.137 ns at ss.

Run r8's models read -1.87 ns of setup and 2.19 ns of hold at ``desc_data[0]`` and 6.46 ns to ``res_data[5]`` at
ss. Why these arcs changed between the two runs was not traced; the chip's timing is to be taken from the models
of the revision that it uses, not from these rows.

Port budgets
------------

Every input and output of ``clk`` and ``ring_clk`` has a budget in the functional constraints, with a minimum
delay of 0 ns. In ``shift`` mode every port has 18 ns of the 40 ns shift period. The input budget leaves the block
12.195 - 4.9 - 0.37 ns, about 6.9 ns less OCV, from a detector input to its first register (specification, Timing
budget). The registers are those that each port reaches, read from run r8's database.

.. list-table::
   :header-rows: 1
   :widths: 28 10 18 44

   * - ports
     - clock
     - budget (ns)
     - registers at the port
   * - ``desc_valid``, ``desc_data``
     - ``clk``
     - input 4.9
     - 62 in ``u_capture`` (descriptor bits 55:53 are unread)
   * - ``win_valid``, ``win_header``, ``win_data``
     - ``clk``
     - input 4.9
     - 34 in ``u_capture``
   * - ``desc_ready``, ``win_ready``
     - ``clk``
     - output 4.9
     - one register each in ``u_capture``
   * - ``res_ready``
     - ``clk``
     - input 6.1
     - 79 in ``u_result``
   * - ``res_valid``, ``res_data``
     - ``clk``
     - output 6.1
     - 64 in ``u_result`` (``res_data[62]`` is constant 0)
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 45
     - 84 and 74 in ``u_ring_node``
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 45
     - 9 in ``u_ring_node``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - input and output 6.1
     - the first and last flop of chains 0 to 7
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - input and output 6.1
     - the first and last flop of chain 8
   * - ``rst_n``, ``ring_rst_n``
     -
     - 12.195, clock latency ignored, no hold check
     - the reset synchronizers ``u_core_reset`` and ``u_ring_reset``
   * - ``scan_en``, ``test_mode``
     -
     - static, 0 in ``func`` and 1 in ``shift``
     - the scan flops and clock gates

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low, asserted
asynchronously and released through a two-flop synchronizer of their own clock. You can apply and release them in
any order, alone or together (interface, Resets). Both clocks must run while either reset is low, because each
minimum length counts periods of both sides of the register handshake.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - reset
     - minimum low time
     - after release
   * - ``rst_n``
     - 400 ns (4 ``ring_clk`` and 4 ``clk`` periods, whichever is longer)
     - ``desc_ready``, ``win_ready`` and ``res_valid`` stay 0 for two ``clk`` cycles, and ring accesses see the
       core in reset for up to three ``ring_clk`` cycles
   * - ``ring_rst_n``
     - 400 ns (4 ``ring_clk`` periods)
     - the node serves a packet whose first byte comes at the fourth ``ring_clk`` edge or later
   * - both
     - both of the above
     - as for each alone

In ``shift`` mode both synchronizers are bypassed and the tester drives each reset as an input of its own clock.

Bring-up before the first reply
-------------------------------

After power-up the engine is stopped (``CTRL`` run at 0) and the template SRAMs hold no template, since no reset
clears them. Before the detector sends the first reply you must program the block over the ring, one packet at a
time, each packet addressed to node 0 (interface, Register ring):

1. Write 0 to ``TMPL_ADDR`` (0x02).
2. Write the 512 template words to ``TMPL_DATA`` (0x03), position 0 first. Each write increments ``TMPL_ADDR``.
   A write is accepted only while run is 0 and ``STATUS`` idle is 1.
3. Read ``STATUS`` (0x01) and check that bit 1 (template write dropped) is 0.
4. Write ``WEIGHT_CFG`` (0x04) and ``ENERGY_FLOOR`` (0x05) if the reset values do not suit your receiver.
5. Write 1 to ``CTRL`` (0x00).

``desc_ready`` stays 0 until run is 1, so the detector may offer its first descriptor at any time. The detector must
offer a reply's window beats only after its descriptor has been transferred, and must choose tags by the rule under
Window stream in the interface, so that no reply is fitted from another reply's beats after a core reset. A core reset
clears the registers, so after it you repeat steps 4 and 5. The template survives it, and a reload needs run at 0
and the engine idle.

Revisions
---------

The ECO revision is a script on the routed base database. It changes no logic and keeps the clock tree, every flop,
the pins and the outline, so the chip can take either revision's views without a change to its floorplan or grid.
The timing views, netlist, parasitics and GDS differ.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - base revision
     - ECO revision
   * - database and layout
     - ``final.odb``, ``final.gds``
     - ``eco.odb``, ``eco.gds``
   * - constraints
     - ``toa_engine_func.sdc``, ``toa_engine_shift.sdc``
     - ``toa_engine_eco_func.sdc``, ``toa_engine_eco_shift.sdc``
   * - hold uncertainty
     - 40 ps
     - 60 ps
   * - maximum transition
     - 1.5 ns
     - 1.0 ns
   * - instances touched
     -
     - at most 4%; 0.18% in run rel4 (383 of 210,468: 5 hold buffers, 37 antenna diodes, 220 other cells added,
       121 resized, 57 moved), largest move 7.78 um; 0.21% in run rel3
   * - hold-buffer area
     - 1,201 um2, 120 buffers, 0.06% of cell area (runs rel3 and rel4)
     - 50.0 um2, 5 buffers (run rel4); 60.1 um2, 6 buffers (run rel3)
   * - sign-off of run rel3
     - SIGNOFF OPEN: two SRAM data outputs over the SDC's capacitance limit
     - SIGNOFF FAIL: 9 pins over 1.0 ns at ss on one net, the base's two SRAM outputs, two antenna nets on met3
   * - sign-off of run rel4
     - SIGNOFF FAIL only on an open-items row with nothing left under it; every transition and capacitance item met
     - SIGNOFF FAIL: 7 pins over 1.0 ns at ss on one net (open), and the antenna check only on its stale open-items
       row
   * - views
     - ``build/handoff/base/``
     - ``build/handoff/eco/``

Checks on the views
-------------------

The last step of ``make handoff`` reads the views in a fresh OpenROAD session and fails on any miss:

* The abstract is read with the kit's technology LEF. Its size must equal the die, and every pin of the database
  must appear with the same layer, rectangles, direction and use.
* Every SRAM must lie under an obstruction on met1 to met4, and every met5 strap of ``VDD`` and ``VSS`` under an
  obstruction on met5.
* Each SPEF must hold at least half as many nets as the database.
* Every timing model must read with ``read_liberty``, hold the cell ``toa_engine`` with every signal pin of the
  abstract, and have setup, hold and clock-to-output arcs.
* The three ``func`` models are linked under a wrapper as a chip would use them, and the setup and hold of
  ``desc_data[0]`` and the delay to ``res_data[5]`` are reported at each corner.
