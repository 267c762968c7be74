Design review
=============

The architecture of the TOA refinement engine was reviewed against the customer's requirements before design work
started, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards. Rows R1 to R13 come from the first
review of the plan. Rows R14 to R18 come from a second review, and each of them was fixed in the specification. The
reviews found the utilization, the port budgets, the pins on each edge, the IR drop and the hold-buffer area sound,
and these have no row. Row R19 comes from the first synthesis, which showed the area estimate to be wrong, and row
R20 from the trial global route of the column floorplan, after which the SRAMs moved into rows. Rows R21 to R23 come from a review of the new clock plan,
given the requirements and the specification with that plan.

Severity is serious when a wrong result leaves the block unmarked, when the configuration can change by itself, or
when a locked limit cannot be met. It is moderate when a target is missed or the layout must be repaired, and minor
when a figure or statement was wrong without harm to the result.

In the last column, ``+test=`` names a testbench run, a module name an assertion in that module's RTL, and
``test_`` a test of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - The interpolator takes 384 point cycles and up to 16 cycles of overhead for a 16-pulse reply. With four
       lanes it is busy all the time, and five lanes cannot reach 384 cycles a reply.
     - moderate
     - The interpolator fetches the next pulse's header and samples during the current pulse and runs without a
       gap, so a 16-pulse reply takes it exactly 384 cycles.
     - ``+test=workload`` (``FIGURE cycles_per_reply`` 397 against at most 400). ``toa_interp``: the points of a
       reply are written in consecutive cycles, 24 for each pulse.
   * - R2
     - An 8-tap interpolating filter overshoots. A full-scale edge gives points from -2,658 to 68,215, which fit
       in neither signed nor unsigned 16 bits, and 17-bit points no longer fit two to a word.
     - serious
     - Points are signed 16-bit at half scale and saturate at the top. The lowest point is -11,708, so it needs no
       limit. The lane multipliers take a signed *y*.
     - ``test_interpolator_range``, ``test_rows_sum_to_unity``. ``+test=multipath`` and ``+test=malformed`` play
       clipped full-scale edges and edges of 48,283, the largest that does not saturate.
   * - R3
     - The residual of the next pass needs the new *A* a few cycles after the pass starts, but only the division
       for the delay step was counted inside *S*. One divider for both delivers *A* too late.
     - moderate
     - Two dividers work in parallel. The delay step is ready inside *S*, and *A* three cycles later, when the
       first point of the next pass reaches the model multiplier.
     - ``toa_fit_lane``: the first template read of a pass comes exactly *S* = 14 cycles after the last accumulate
       unless the solve waited for a snapshot, and *A* is updated before the first residual. ``toa_fit_solve``:
       each divider is done when it is read.
   * - R4
     - A pass in which every weight is 0 solves 0/0. The divider returns its largest step, the template address
       wraps, and a wrong time leaves without a mark.
     - serious
     - A pass without information keeps *tau* and *A* and marks the result. *tau* is limited to the range that
       keeps every template position in the table, and a limited *tau* is marked.
     - ``+test=multipath``: a 1-pulse reply and a 16-pulse reply driven to weight 0, Mode A/C F1 and F2 only, *tau*
       driven to both limits, windows without signal. ``toa_fit_lane``: the template position stays in 0 to 511.
       ``test_zero_weights_keep_tau_and_amplitude``, ``test_tau_saturates``.
   * - R5
     - The quality figure described the fit of the solve before the reported one.
     - minor
     - Each lane also accumulates the weighted signal energy, and the figure is the residual energy at the last
       solve.
     - Every testbench run compares the quality figure of every reply with the model.
       ``test_clean_quality_is_small_and_not_negative``.
   * - R6
     - A core reset in mid-reply misaligns the links for good. Capture takes the next sample beat as a header,
       and a reset between the two result beats pairs beats of different replies.
     - serious
     - Descriptors and window headers carry a reply tag, headers a pulse index and result beats a beat index.
       After a core reset capture drops beats until pulse 0 of the reply that it expects, and takes a beat for a
       reply only if the beat came no earlier than the reply's descriptor. The detector's tag rule (interface,
       Window stream) keeps an earlier reply's beats from matching a later reply with the same tag.
     - ``+test=core_reset``: core resets after random window beats of a reply and one between the two result beats,
       with later replies checked against the model. ``+test=resets``. ``test_capture_drops_beats_before_pulse_zero``.
   * - R7
     - A pulse count of 17 writes past a raw slot, 22 pulses overflow a window buffer, and a count of 0 brings no
       window beats at all.
     - serious
     - Capture checks the count. A count of 0 or above 16 is answered in order as malformed, and nothing of it is
       stored.
     - ``+test=malformed``: counts 0, 17 and 31 between good replies, and replies whose framing breaks.
       ``+test=ring``: twelve malformed descriptors with the result link stalled. ``test_malformed_answers``.
   * - R8
     - A ring reset lands after the core's synchronizer has caught the request and clears the address and data
       registers of the crossing. The core then writes 0 to address 0, so a ring reset alone changes the
       configuration.
     - serious
     - Only the request, acknowledge and control flops of the crossing are reset. The address and data registers
       are not, so a transfer that the core has seen completes with the right data.
     - ``+test=ring_reset``: a ring reset in each ring cycle of a register write and of a read, checking that the
       register holds its old or its new value. ``+test=resets``: core, ring and both resets at their minimum
       length in each cycle of a register transfer.
   * - R9
     - A clock tap at the centre of the die makes the west sinks the farthest, 5.7 mm of route and about 3.9 ns
       of insertion against the 3.5 ns limit.
     - serious
     - The trunk runs from the southwest corner along the shortest routes, each region branches where the trunk
       passes it, and the northeast corner holds no registers. The longest branch is about 4.1 mm, estimated at
       3.1 ns.
     - Trial clock tree on the placed database, insertion delay by region, ``runs/trial_cts.rst``, and the
       designed trunk's first run, ``runs/clock_tree.rst``: 5.71 ns insertion and 0.709 ns skew on the column
       floorplan, so the finding stays open. The trunk reaches the far branch in about 2 ns as estimated, and the
       clock gate and the distribution below each branch take about 2.5 ns, not the 0.9 ns estimated for two leaf
       levels.
   * - R10
     - Column B blocks every signal layer outside its lane bands and channels. Traffic from lanes 0 and 1 to a
       residual unit in the east strip crowds the bands of lanes 2 and 3.
     - moderate
     - The columns are gone (R20). The SRAMs stand in rows along the south and north edges, so there is no column
       to cross, and the residual unit and the result ordering sit in the middle, where all four lanes meet.
     - Trial global route (``make groute-trial``) and its congestion map, ``runs/floorplan_rows.rst``.
   * - R11
     - The SRAM pin sides were misstated. ``addr0[8:2]`` lie on the left edge, and ``addr1[6:2]`` and
       ``addr1[8:7]`` lie low on the right edge and on the bottom, about 350 um from the port's data pins.
     - minor
     - The pin sides are corrected. Each port-1 reader's address register still sits at that corner, now in the
       60 um gap east of its macro, or east of the north row's end for ``u_win_mem_3``, clear of the keep-out.
     - ``scripts/check_placement.tcl``: every port-1 address register lies within 100 um of its pins. It passes on
       the detailed placement of the row floorplan (63 registers), ``runs/floorplan_rows.rst``.
   * - R12
     - An SRAM data output allows at most 27.56 fF. A capture register 150 um away loads it with about 30 fF on
       met1 at maximum RC, so every data bit fails and repair adds buffers to a half-cycle path.
     - moderate
     - Capture registers are placed within 100 um of the data pins, with no logic in front of them.
     - ``scripts/check_placement.tcl``: every SRAM data output drives only flops, each within 100 um of the pin.
       The sign-off electrical check of these nets is not covered yet, because the flow ends at detailed
       placement. In the row floorplan the template SRAMs' port-0 capture registers sit in the strip between the south
       or north row and the core's edge, and the check passes on the detailed placement (288 registers),
       ``runs/floorplan_rows.rst``.
   * - R13
     - The loop bound counted one *S* too many, although the fourth iteration has none. The bound used took away
       a solve cycle that the requirements allow.
     - minor
     - The bound is 4\ *L* + 3\ *S* <= 67 with *S* <= 14, so *S* is 14 with *L* = 4.
     - ``toa_fit_lane``: the bound holds for the built *L* and *S*, and *S* is 14 in every pass that did not wait.
       ``+test=workload`` (``FIGURE cycles_per_reply``).
   * - R14
     - After a core reset capture searches for pulse 0 by its header fields. A sample beat can carry the same bits,
       so capture can take it for a header.
     - serious
     - The window link carries ``win_header``, which marks every header beat.
     - ``+test=malformed``: after a malformed descriptor a sample beat carries the next reply's pulse-0 header
       bits and is followed by eight sample beats; a header-blind capture changes that reply's result.
       ``+test=core_reset`` exercises the search after a reset.
   * - R15
     - The quality formula linearized the residual with the computed delay step, but *tau* moves by the rounded
       and limited step, so the figure was wrong whenever the two differ.
     - moderate
     - The residual energy is the full quadratic with the applied step *d*, which is never negative.
     - ``test_clean_quality_is_small_and_not_negative`` compares it with the sum of squares over the points.
       ``+test=multipath`` compares the quality of replies whose *tau* is limited.
   * - R16
     - "Engine stopped" was undefined while replies were in flight, so a template write after run was cleared
       could change the template under a lane that still reads it.
     - serious
     - The run bit refuses new descriptors only. A template write is accepted only while run is 0 and the engine
       is idle, and is otherwise dropped with a sticky status bit.
     - ``+test=reload``: template writes while running and while replies are held after run is cleared, then a
       new template. ``+test=ring``.
   * - R17
     - When the last passes of a reply carry no information, their weighted signal energy can be 0 and the
       quality figure is 0/0.
     - moderate
     - The figure of the last solving pass is kept, and a reply in which no pass solved reports 65535.
     - ``+test=multipath``: a reply in which no pass solves and one whose last pass keeps an earlier figure.
       ``test_no_solve_reports_defaults``.
   * - R18
     - A ring reset in mid-packet left the node counting bytes from the middle of the packet, so the next packet
       was misframed and could be served with wrong fields.
     - serious
     - Valid is high through a packet and low between packets, a low valid clears the byte count, the node
       ignores its input after a ring reset until valid is low, and every packet carries a check byte.
     - ``+test=ring_reset``. ``+test=ring``: a short packet, a bad check byte and a ring reset during a return.
       ``+test=resets``.
   * - R19
     - The plan estimated 6,500 cells a lane and 38,000 in all. The first synthesis gives about 34,700 a lane and
       168,000 in all, because each point needs eight 16- to 18-bit multiplies (seven squarers and one multiplier)
       and each lane has its own solve with two dividers and an 18x18 multiplier. The size check's ceiling was
       114,000 logic cells.
     - serious
     - The planned size is corrected to about 175,000 cells (ceiling 350,000) at RTL freeze, nothing padded or cut,
       and the die grows to 3,210 x 2,140 um to hold 46% starting utilization (specification, Floorplan).
     - ``runs/cell_count.rst``.
   * - R20
     - The column floorplan fails global routing. The lanes (0.22 mm2 of cells each) are larger than their bands
       and spill around the columns, so lane wiring must cross the SRAMs. The trial global route, after three
       rounds of overflow removal, leaves 57,918 overflow (met1 21,636, met2 14,021, met3 15,900, met4 6,361),
       centred on column A, and 24,285 of the 38,544 mapped lie on gcells of zero capacity over the macros.
     - serious
     - The six lane SRAMs stand in two rows along the south and north edges with their port-1 data pins toward
       the logic, and the raw SRAM starts the south row. The gaps between the SRAMs of a row are 80 um,
       the ring and scan pins sit west of the raw SRAM, and global placement runs at target density 0.4 with
       routability-driven inflation. The trial overflow falls to 1,808, and a full global route clears it.
     - Trial global route (``make groute-trial``) and its congestion maps, ``runs/congestion_columns.png`` and
       ``runs/congestion_rows.png``, in ``runs/floorplan_rows.rst``.
   * - R21
     - Clock plan, insertion budget. The plan priced a ``clkinv_16`` stage at 0.07 ns plus 0.76 ns/pF, which holds only
       at about 0.1 ns input slew. At the tree's own slews (0.14 to 0.25 ns at ss) the trunk takes 1.13 ns against
       0.95 ns and the distribution 1.47 ns against 1.30 ns, so the nominal path is 3.46 ns of the 3.2 ns budget, and
       3.54 ns with the measured 0.17 ns of the ``clk`` port: over 3.5 ns before any variation.
     - serious
     - The budget is re-derived from the Liberty tables at the tree's slews, with the port's measured delay. The
       second version of the tree (heads of one leaf each, ``clkbuf_16`` taps of at most four heads at 64 nodes, no
       trim) gives 3.75 ns on placement parasitics, with the trunk's last stage and the first arm (0.34 and 0.43 pF)
       the slowest. Two ``clkinv_16`` in parallel on those nets would save about 0.3 ns, and are not made, because a
       net with several drivers must be listed in the netlist checks. Routed with the trunk and arms on met3 and
       met4, run r5 measured 3.674 ns on sign-off's extraction. With the pairs made (the netlist checks list the
       multi-driven nets), run rel1 measured 3.527 ns. The insertion target stays open.
     - ``runs/clock_plan.rst``; ``scripts/check_clock.tcl``.
   * - R22
     - Clock plan, H-tree over the SRAM rows. The arms of 775, 508, 388, 254 and 194 um from the core's centre put 14
       of the 32 taps and four branch nodes inside the SRAMs, whose views block met1 to met4, and lane 0's template
       capture registers in the south strip would be reached by about 0.8 mm through a gap, arriving at 3.59 to
       3.65 ns.
     - serious
     - No node of the H-tree stands on an SRAM: a node that would fall on one, or within 20 um of it, moves to the
       nearest free side, and the heads of the strips and gaps are reached through the gaps between the macros.
     - ``runs/clock_plan.rst``.
   * - R23
     - Clock plan, skew at the SRAM clock pins and between taps. An SRAM head drives one 7 fF pin and arrives 0.34 ns
       before a gated register on the same tap, and a rule of at most eight heads a tap allows taps of one and of
       eight heads (0.16 pF apart). A lone SRAM pin at 2.84 ns against a gated register at 3.43 ns gives 0.59 ns of
       skew, 0.74 ns with the plan's own allowance for extraction.
     - serious
     - The SRAM leaf is a clock delay buffer. Each head drives one leaf, the heads are spread evenly over taps of at
       most four, and nothing is trimmed or padded. The second version gives 0.60 ns of skew on placement parasitics
       (0.99 ns for the first), and 0.636 ns on sign-off's extraction of run r5 and 0.641 ns on run rel1.
     - ``runs/clock_plan.rst``; ``scripts/check_clock.tcl``.
