TOA engine specification
========================

The TOA refinement engine refines the arrival time of each Mode S or Mode A/C reply that the pulse detector has
found. It upsamples the sixteen-sample window around each pulse's leading edge by eight, and fits one delay *tau*
and one amplitude *A* to all pulses of the reply by weighted least squares, over four iterations. A pulse whose late
residual energy is high is taken to carry a reflected path, and its weight falls for the next iteration. The ports,
fields and registers are given in the TOA engine interface document. This document gives the arithmetic, the
schedule, the memories, and the floorplan and clocking of the sky130hd block.

The block is one flat level, ``toa_engine``, clocked at 82 MHz (12.195 ns). It holds four fit lanes and seven
512x32 SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - function
   * - ``toa_capture``
     - accepts descriptors and window beats, checks the framing, writes headers and samples into the raw SRAM
   * - ``toa_interp``
     - reads one reply at a time from the raw SRAM, forms 24 points per pulse, writes them into the owning lane's
       window SRAM
   * - ``toa_sched``
     - gives each well-formed reply to the next lane in turn, tracks the two window buffers of every lane, holds the
       reply table
   * - ``toa_fit_lane``
     - one per lane: accumulates the weighted sums, solves, updates *tau* and *A*, forms residual energies
   * - ``toa_residual``
     - shared by the lanes: turns residual energies into weights, sets the flags, computes the quality figure
   * - ``toa_result``
     - releases results in descriptor order as two beats on the result link
   * - ``toa_ring_node``
     - ring packets on ``ring_clk`` and the register handshake to the core
   * - ``toa_regs``
     - configuration and status registers and template writes on ``clk``
   * - ``toa_sram_512x32``, ``toa_clock_gate``, ``toa_sync``, ``toa_reset_sync``
     - wrappers around the SRAM macro, the clock-gate cell and the synchronizers

Raw SRAM
--------

``u_raw_mem`` holds three reply slots of 144 words at word addresses 0, 144 and 288. Pulse *p* of a reply occupies
words ``9p`` to ``9p + 8`` of its slot: the header beat, then the eight sample beats as received. Capture writes
port 0 and the interpolator reads port 1.

Interpolator
------------

For pulse *p* with window samples *x[0..15]* (unsigned 16-bit), point *k* (0 to 23) lies at window position
6 + *k*/8, between samples *i* = 6 + *k* div 8 and *i* + 1, at phase *f* = *k* mod 8. The filter sum is

    acc = sum over j = 0..7 of h[f][j] * x[i - 3 + j]

with the signed coefficients below (each row sums to 16384; a Lanczos window of width 4 on the ideal
interpolator, rounded, the rounding error put on the largest tap). The point is *acc* shifted right arithmetically
by 15 places (floor), which is the upsampled value at half scale, saturated to the range -32768 to 32767.

.. list-table:: Interpolator coefficients h[f][j]
   :header-rows: 1

   * - f
     - j=0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 0
     - 0
     - 0
     - 16384
     - 0
     - 0
     - 0
     - 0
   * - 1
     - -165
     - 560
     - -1551
     - 15933
     - 2105
     - -719
     - 238
     - -17
   * - 2
     - -247
     - 908
     - -2495
     - 14638
     - 4631
     - -1502
     - 516
     - -65
   * - 3
     - -253
     - 1039
     - -2856
     - 12635
     - 7388
     - -2218
     - 784
     - -135
   * - 4
     - -207
     - 979
     - -2720
     - 10140
     - 10140
     - -2720
     - 979
     - -207
   * - 5
     - -135
     - 784
     - -2218
     - 7388
     - 12635
     - -2856
     - 1039
     - -253
   * - 6
     - -65
     - 516
     - -1502
     - 4631
     - 14638
     - -2495
     - 908
     - -247
   * - 7
     - -17
     - 238
     - -719
     - 2105
     - 15933
     - -1551
     - 560
     - -165

The largest sum of positive taps in a phase is 22,238, so no point saturates while every sample is at most 48,283.
A full-scale monotone edge overshoots by about 4% and does saturate. The most negative point is above -11,700.

The interpolator writes point *m* = 24\ *p* + *k* of a reply to word ``256b + m div 2`` of the lane's window SRAM,
buffer *b* (0 or 1), as the low half-word for an even *m* and the high half-word for an odd *m*, under a byte mask.
A buffer holds up to 384 points in 192 words. It also hands the lane, with the buffer, the pulse count and each
pulse's offset fraction *o_p* = offset mod 64.

The interpolator forms one point a cycle with no gap between pulses or replies, so a reply of *n* pulses takes it
24\ *n* cycles. It reads the next pulse's header and sample words during the current pulse's 24 output cycles (nine
reads in 24 cycles on port 1).

Fit
---

Model
~~~~~

For pulse *p* and point *k* the model is *y = A s(t - tau)*, with *s* the template and *t* the point's position from
the pulse's nominal leading edge. *tau* is held in 1/64 sample, as a signed integer in the range -132 to +132, and
*A* as an unsigned 16-bit integer with 1.0 = 16384. The template position of point *k* of pulse *p* is

    idx = 8k + 195 - o_p - tau

which lies in 0 to 511 for every *k*, *o_p* and *tau* in range. The lane reads template word *idx* and takes *s*
from bits 31:16 and *s'* from bits 15:0.

Weighted sums
~~~~~~~~~~~~~

Each pass over a reply accumulates, for every point with its pulse's weight code *w* (4, 2, 1 or 0 for weights 1,
1/2, 1/4 and 0), the six sums below in signed 48-bit registers. Every product is exact (16 x 16 bits), and the
weight is applied as a left shift by 2, 1 or 0 places, or as zero.

.. list-table::
   :header-rows: 1

   * - sum
     - term
   * - *a*
     - w s s
   * - *c*
     - w s s'
   * - *e*
     - w s' s'
   * - *u*
     - w y s
   * - *v*
     - w y s'
   * - *g*
     - w y y

Passes 0 and 1 use weight code 4 for every pulse. Pass 2 uses the weights from pass 1's residuals, and pass 3
those from pass 2's residuals.

Solve
~~~~~

After the last point of a pass the lane solves the 2x2 normal equations. All operations are on integers, and
``>>`` is an arithmetic shift right (floor).

1. Normalize. *k1* = max(0, L(max(a, e)) - 17) and *k2* = max(0, L(max(\|u\|, \|v\|)) - 17), where *L(x)* is the
   bit length of the non-negative integer *x* (L(0) = 0). Then *an* = *a* >> *k1*, *cn* = *c* >> *k1*,
   *en* = *e* >> *k1*, *un* = *u* >> *k2* and *vn* = *v* >> *k2*. Each fits in 18 signed bits.
2. Form *det* = *an en* - *cn cn*, *na* = *en un* - *cn vn* and *nt* = *cn un* - *an vn*.
3. The pass carries no information when *a* < 2\ :sup:`24`, or *det* < 2\ :sup:`16`, or *na* <= 0. Then *tau*
   and *A* keep their values from the pass before, the reply's no-information mark is set, and steps 4 to 6 are
   skipped. A pass with every weight 0 always carries no information, because *a* is then 0.
4. *dtau* = 8 *nt* / *na*, rounded toward zero and limited to -511 to +511.
5. *tau* (new) = *tau* + *dtau*, limited to -132 to +132. When the limit acts, the reply's saturation mark is set.
   The applied step is *d* = *tau* (new) - *tau* (old).
6. *A* = floor(*na* 2\ :sup:`s` / *det*) with *s* = 14 + *k2* - *k1* (for *s* < 0 this divides by
   *det* 2\ :sup:`-s`), limited to 65535.

A reply starts with *tau* = 0 and *A* = 0. The reported *tau* and *A* are those after the solve of pass 3.

Schedule of a pass
~~~~~~~~~~~~~~~~~~

Let *L* be the cycles from a template read to the accumulate of that point and *S* the cycles from the last
accumulate of a pass to the first template read of the next. The lanes are built with *L* = 4 and *S* = 14.
An iteration of a 16-pulse reply then lasts *P* = 383 + *L* + *S* = 401 cycles. The next reply's pass 0 does not
need the last solve, so the fourth pass has no *S*, and a reply takes a lane 3\ *P* + 384 + *L* = 1,591 cycles.
This must fit in 1,600 cycles for four lanes to reach one reply each 400 cycles, which gives the bound
4\ *L* + 3\ *S* <= 67 with *S* <= 14. The new *tau* is needed at the first template read of the next pass, S cycles
after the last accumulate. The new *A* is needed at the first residual of the next pass, *L* cycles later.

Residuals and weights
~~~~~~~~~~~~~~~~~~~~~

In passes 1 to 3 each lane forms, for every point, the residual *r* = *y* - ((*A* *s*) >> 14), with the *A* of
the previous solve and the *s* of the current pass, and accumulates *r*\ :sup:`2` without weight over points 0 to 11
(the early energy *E*) and points 12 to 23 (the late energy *H*) of every pulse, exactly, in 40 bits. At the end of
each pulse it sends the pair to the residual unit, which returns the pulse's weight code:

.. list-table::
   :header-rows: 1

   * - condition (first that holds)
     - weight code
   * - *H* <= (*E* << *k1*) + *F*
     - 4
   * - *H* <= (*E* << *k2*) + *F*
     - 2
   * - *H* <= (*E* << *k3*) + *F*
     - 1
   * - otherwise
     - 0

with *k1*, *k2*, *k3* from ``WEIGHT_CFG`` and *F* from ``ENERGY_FLOOR``. The weights from pass 3's residuals are not
used by a further pass. A pulse whose code from pass 3 is below 4 sets its bit in the result's flags, and any such
pulse sets the multipath flag.

Quality figure
~~~~~~~~~~~~~~

The quality figure is the residual energy of the reported fit, linearized at the last solve that carried
information, over the weighted signal energy of that pass. With the pass's sums, the *A* after its solve and its
applied step *d*, the residual energy is the exact sum over the pass's points of
*w* (*y* - *A s* + *A d s'* / 8)\ :sup:`2` / 2\ :sup:`28`-scaled terms, computed as the integer

    R = 2^34 g - 2^21 A u + 2^18 A d v + 2^6 A^2 a - 2^4 A^2 d c + A^2 d^2 e

which is never negative. The quality figure is floor(*R* / (2\ :sup:`18` *g*)), limited to 65535. When the last pass
without information follows a pass that solved, the figure of the solving pass is kept. A reply in which no pass
solved reports 65535.
