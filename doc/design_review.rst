Design review
=============

The architecture of the TOA refinement engine was reviewed against the customer's requirements before design work
started, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards. Rows R1 to R13 come from the first
review of the plan. Rows R14 to R18 come from a second review, and each of them was fixed in the specification. The
area, the utilization, the port budgets, the pins on each edge, the IR drop and the hold-buffer area were found
sound and have no row.

Severity is serious when a wrong result leaves the block unmarked or the configuration can change by itself,
moderate when a target is missed or the layout must be repaired, and minor when a figure or statement was wrong
without harm to the result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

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
     - to be run
   * - R2
     - An 8-tap interpolating filter overshoots. A full-scale edge gives points from -2,658 to 68,215, which fit
       in neither signed nor unsigned 16 bits, and 17-bit points no longer fit two to a word.
     - serious
     - Points are signed 16-bit at half scale and saturate. The lane multipliers take a signed *y*.
     - to be run
   * - R3
     - The residual of the next pass needs the new *A* a few cycles after the pass starts, but only the division
       for the delay step was counted inside *S*. One divider for both delivers *A* too late.
     - moderate
     - Two dividers work in parallel, and both finish inside *S*.
     - to be run
   * - R4
     - A pass in which every weight is 0 solves 0/0. The divider returns its largest step, the template address
       wraps, and a wrong time leaves without a mark.
     - serious
     - A pass without information keeps *tau* and *A* and marks the result. *tau* is limited to the range that
       keeps every template position in the table, and a limited *tau* is marked.
     - to be run
   * - R5
     - The quality figure described the fit of the solve before the reported one.
     - minor
     - Each lane also accumulates the weighted signal energy, and the figure is the residual energy at the last
       solve.
     - to be run
   * - R6
     - A core reset in mid-reply misaligns the links for good. Capture takes the next sample beat as a header,
       and a reset between the two result beats pairs beats of different replies.
     - serious
     - Descriptors and window headers carry a reply tag, headers a pulse index and result beats a beat index.
       After a core reset capture drops beats until pulse 0 of the reply that it expects.
     - to be run
   * - R7
     - A pulse count of 17 writes past a raw slot, 22 pulses overflow a window buffer, and a count of 0 brings no
       window beats at all.
     - serious
     - Capture checks the count. A count of 0 or above 16 is answered in order as malformed, and nothing of it is
       stored.
     - to be run
   * - R8
     - A ring reset lands after the core's synchronizer has caught the request and clears the address and data
       registers of the crossing. The core then writes 0 to address 0, so a ring reset alone changes the
       configuration.
     - serious
     - Only the request, acknowledge and control flops of the crossing are reset. The address and data registers
       are not, so a transfer that the core has seen completes with the right data.
     - to be run
   * - R9
     - A clock tap at the centre of the die makes the west sinks the farthest, 5.7 mm of route and about 3.9 ns
       of insertion against the 3.5 ns limit.
     - serious
     - The trunk runs from the southwest corner along the shortest routes, each region branches where the trunk
       passes it, and the northeast corner holds no registers. The longest branch is about 4.1 mm, estimated at
       3.1 ns.
     - to be run
   * - R10
     - Column B blocks every signal layer outside its lane bands and channels. Traffic from lanes 0 and 1 to a
       residual unit in the east strip crowds the bands of lanes 2 and 3.
     - moderate
     - The residual unit and the result ordering sit in the gap between the columns at mid-height. Only finished
       results cross column B, registered.
     - to be run
   * - R11
     - The SRAM pin sides were misstated. ``addr0[8:2]`` lie on the left edge, and ``addr1[6:2]`` and
       ``addr1[8:7]`` lie low on the right edge and on the bottom, about 350 um from the port's data pins.
     - minor
     - The pin sides are corrected. Each port-1 reader's address register sits at that corner, and the tracks
       along the macro's right side are kept for its wires.
     - to be run
   * - R12
     - An SRAM data output allows at most 27.56 fF. A capture register 150 um away loads it with about 30 fF on
       met1 at maximum RC, so every data bit fails and repair adds buffers to a half-cycle path.
     - moderate
     - Capture registers are placed within 100 um of the data pins, with no logic in front of them.
     - to be run
   * - R13
     - The loop bound counted one *S* too many, although the fourth iteration has none. The bound used took away
       a solve cycle that the requirements allow.
     - minor
     - The bound is 4\ *L* + 3\ *S* <= 67 with *S* <= 14, so *S* is 14 with *L* = 4.
     - to be run
   * - R14
     - After a core reset capture searches for pulse 0 by its header fields, but a sample beat can carry the
       same bits, so capture can take a sample beat for a header.
     - serious
     - The window link carries ``win_header``, which marks every header beat.
     - to be run
   * - R15
     - The quality formula linearized the residual with the computed delay step, while *tau* moves by the
       rounded and limited step, so the figure was wrong whenever the two differ.
     - moderate
     - The residual energy is the full quadratic with the applied step *d*, which is never negative.
     - to be run
   * - R16
     - "Engine stopped" was undefined while replies were in flight, so a template write after run was cleared
       could change the template under a lane that still reads it.
     - serious
     - The run bit refuses new descriptors only. A template write is accepted only while run is 0 and the engine
       is idle, and is otherwise dropped with a sticky status bit.
     - to be run
   * - R17
     - When the last passes of a reply carry no information, their weighted signal energy can be 0 and the
       quality figure is 0/0.
     - moderate
     - The figure of the last solving pass is kept, and a reply in which no pass solved reports 65535.
     - to be run
   * - R18
     - A ring reset in mid-packet left the node counting bytes from the middle of the packet, so the next packet
       was misframed and could be served with wrong fields.
     - serious
     - Valid is high through a packet and low between packets, a low valid clears the byte count, the node
       ignores its input after a ring reset until valid is low, and every packet carries a check byte.
     - to be run
