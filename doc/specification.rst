..
   ----------------------------------------------------------------------------
   specification.rst
   Detector specification, clocking and floorplan
   ----------------------------------------------------------------------------

=====================================
stc_detector Specification
=====================================

1 Design
========

``stc_detector`` is the detector of a two-antenna aeronautical telemetry
ground receiver. The aircraft sends space-time coded SOQPSK-TG from two
antennas, as in IRIG-106 Chapter 2 (space-time coding for SOQPSK-TG). The
receiver's ADC front end delivers the combined stream at 19.2 Mb/s and two
samples per bit. The block buffers each frame together with the following
pilot, estimates both channel gains and both delays from every pilot by
least squares, tracks both delays through the data block with two
fractional-delay interpolators, combines the Alamouti blocks and decides the
bits on a four-state trellis.

The block runs on one 115.2 MHz clock, three cycles per sample. A register
port runs on its own 50 MHz clock. The hard macro is flat, on IHP SG13G2.

The frame and rate figures below set every schedule in this document.

=========================  ==============================================
Quantity                   Value
=========================  ==============================================
Main clock ``clk``         115.2 MHz, period 8.68 ns
Sample rate                38.4 Msample/s, one sample per 3 cycles
Bit rate                   19.2 Mb/s, one bit per 2 samples
Frame                      128 pilot bits (256 samples), then 3,200 data
                           bits (6,400 samples), nominally 6,656 samples
Alamouti block             4 bits, 8 samples, 24 cycles
Byte output                400 bytes per frame, at most one per 48 cycles
Buffer                     7 SRAMs of 512 x 64 bits, 7,168 samples
=========================  ==============================================

2 Units
=======

The units and their modules are listed below. A sample-rate register loads
only in the cycle in which the sample strobe is asserted. A clock-rate
register may load in any cycle.

=====================  ======================================  ==========
Unit                   Modules                                 Rate
=====================  ======================================  ==========
Sample input           ``sample_input``                        sample
Sample buffer          ``sample_buffer``, ``sram_bank`` (x7)   clock
Pilot estimator        ``pilot_estimator``,                    clock
                       ``correlator_lane`` (x4),
                       ``estimate_solver``
Delay interpolators    ``delay_interpolator`` (x2)             sample
Delay tracking loop    ``delay_tracking_loop``,                sample
                       ``gain_interpolator``
Alamouti combiner      ``alamouti_combiner``                   clock
Trellis detector       ``trellis_detector``                    clock
Frame sequencer        ``frame_sequencer``                     sample
Register port          ``register_port``, ``register_file``    both
Outputs                ``output_registers``                    clock
Wrappers               ``clock_gate``, ``synchronizer``,
                       ``reset_synchronizer``
=====================  ======================================  ==========

The estimator has four correlator lanes (``LANES`` = 4). Section 12 gives
the cell count at that setting.

3 Frame Timing
==============

3.1 Sample addresses and marks
------------------------------

Every accepted sample is written at the next sample address of a free-running
write counter, modulo 7,168, whatever the marks. A sample accepted with
``smp_sof`` asserted is a mark. Frame position *p* of a frame is the sample
address of its mark plus *p*, modulo 7,168. Positions 0 to 255 hold the
pilot, positions 256 to 6,655 hold the data block. Data bit *i* (0 to 3,199)
has its centre at position 256 + 2\ *i* when the delay is zero.

A position older than the first sample written since ``rst_n`` was released
reads as zero, in the RTL and in the model.

3.2 Mark classification
-----------------------

Each mark is classified against the last accepted mark *L* by the interval
*d* in samples.

=====================  ====================================================
Case                   Action
=====================  ====================================================
First mark of a        The mark is accepted and starts a sequence. Its
sequence               pilot is estimated. No block ends at it.
Normal,                The mark is accepted. Its pilot is estimated, and
6,648 <= d <= 6,664    the block that starts at *L* is detected once both
                       estimates are complete.
Abnormal, any other d  The sequence in flight ends and the mark starts a
                       new one (see below). ``MARK_ABNORMAL_COUNT`` is
                       incremented.
Missing                When 6,665 samples pass after *L* without a mark, a
                       mark is placed at *L* + 6,656 and treated as normal.
                       ``MARK_MISSING_COUNT`` is incremented.
Second missing         When 6,665 samples pass after a placed mark without
                       a mark, the sequence stops until the next mark,
                       which starts a new sequence.
                       ``SEQUENCE_STOP_COUNT`` is incremented.
=====================  ====================================================

The outcome of an abnormal mark or a stop differs for the three frames that
can be in flight.

- A block whose two estimates are complete is detected to its end, with all
  400 bytes, even when it has not started yet.
- A block whose closing estimate is not complete is discarded. No byte of it
  is sent.
- A pilot whose estimate is not complete is abandoned. ``est_valid`` is not
  asserted for it.

The remaining rules are these.

- A mark at exactly *d* = 6,665 is abnormal, and no mark is placed.
- A placed mark gets its own estimate, which is published.
- A second missing mark increments only ``SEQUENCE_STOP_COUNT``. The next
  mark after a stop starts a new sequence and is not counted as abnormal.
- An estimate is complete once the pilot's samples up to position 262 are
  written and the solver has finished. An abnormal mark or a stop within 262
  samples after a pilot's mark abandons that pilot, and one 656 samples or
  more after it finds the pilot complete. The model does not decide the
  cases between, which depend on the estimator's timing, and no test case
  places a mark there.

Two blocks are never detected at once. A block is detected from 672 samples
after the mark that closes it, one sample per strobe, for 6,400 strobes.
Once its 6,400th strobe has been accepted, the block is finished and sent
without further input (section 5.1).

3.3 Detector lag
----------------

Block *k* starts at position 256 of frame *k*, and its detection starts 672
samples after mark *k* + 1. Sample *n* of the block is read at position
256 + *n* + ``asr(tau, 8)`` - 1 and later, so the oldest tap trails the
write counter by *d* + 672 - 256 + 1 - ``asr(tau, 8)`` samples. With the
longest normal interval (*d* = 6,664) and the earliest delay (-8 samples)
that is 7,089 samples, which leaves 79 of the 7,168 samples spare. Block *k*
ends 7,072 samples after mark *k* + 1, at least 248 samples before block
*k* + 1 can start.

If the loop moves a delay beyond the samples that the buffer holds for the
block, the block's bits are not specified, but all 400 bytes are sent.

4 Numeric Definitions
=====================

4.1 Conventions
---------------

Samples, gains, interpolator and combiner outputs are Q1.15 complex values,
held as two 16-bit two's complement integers (I, Q). The pilot reference is
Q1.7 per component. Every operation below is on integers.

``rnd(x, s)`` divides *x* by 2\ :sup:`s` and rounds to nearest, ties away
from zero. ``sat(x, w)`` clamps *x* to the *w*-bit two's complement range.
``asr(x, s)`` is an arithmetic shift right (floor). A complex product is
computed exactly per component (``re = ar*br - ai*bi``,
``im = ar*bi + ai*br``) before it is rounded. ``conj`` negates the
imaginary part of an exact value, so it never saturates.

4.2 Pilot estimator
-------------------

The estimator correlates the buffered samples *x* with each antenna's pilot
reference *p*\ :sub:`a` (*a* = 0, 1; 256 complex Q1.7 values) over 16 delay
hypotheses *h* = -8 to +7 about the mark *M*::

    C[a][h] = sum over m = 0..255 of x[M + h + m] * conj(p[a][m])

Products and sums are exact. The accumulators are 40 bits wide and never
overflow. A magnitude is taken for each hypothesis::

    mag(C) = max(|Re C|, |Im C|) + asr(min(|Re C|, |Im C|), 1)

The peak *h*\ :sub:`a` is the lowest *h* with the largest magnitude. At
*h*\ :sub:`a` = -8 or +7 the fraction *f*\ :sub:`a` is 0. Otherwise, with
*m*\ :sub:`-`, *m*\ :sub:`0` and *m*\ :sub:`+` the magnitudes at
*h*\ :sub:`a` - 1, *h*\ :sub:`a` and *h*\ :sub:`a` + 1::

    den = 2*m0 - m_minus - m_plus
    f   = 0                                          if den = 0
    f   = round_away(128 * (m_plus - m_minus) / den) otherwise

so that *f* lies in -128 to +128. The delay in 1/256 sample is
*D*\ :sub:`a` = 256 *h*\ :sub:`a` + *f*\ :sub:`a`.

The gains are the least-squares solution at the two integer peaks. With
*c*\ :sub:`a` = *C*\ [*a*][*h*\ :sub:`a`] and the lag
*k* = *h*\ :sub:`1` - *h*\ :sub:`0` (-15 to +15), a table holds for each
lag the scaled inverse of the references' Gram matrix, *K00*, *K11* (real)
and *K01* (complex), each an 18-bit signed integer::

    g0 = sat(rnd(K00[k]*c0 - K01[k]*c1,        S), 16)
    g1 = sat(rnd(K11[k]*c1 - conj(K01[k])*c0,  S), 16)

The model's table generator gives the reference, *S* and the table (section
4.8).

4.3 Gains across the block
--------------------------

Block *k* is detected with the estimates of pilots *k* (*g*) and *k* + 1
(*g'*). For Alamouti block *j* (0 to 799) and each antenna and component::

    acc[0]     = g * 65536
    acc[j]     = acc[j-1] + 82 * (g' - g)
    G[j]       = sat(rnd(acc[j], 16), 16)
    X[j]       = sat(rnd(Re G0[j] * Im G1[j] - Im G0[j] * Re G1[j], 15), 16)

The step 82 stands for 65,536 / 800, so the gains reach *g'* within 0.1% of
the difference at the block's end. ``X`` is ``Im(conj(G0) G1)``, the cross
term of section 4.7.

4.4 Delay interpolators
-----------------------

Each path *a* has a delay NCO *tau*\ :sub:`a`, 24 bits in 1/256 sample
(16 integer bits, 8 fraction bits). The interpolated sample *n* (0 to 6,399)
of block *k* with mark *M* is taken at position
*q* = *M* + 256 + *n* + ``asr(tau, 8)`` with fraction
*mu* = ``tau mod 256``. From the taps ``a = x[q-1]``, ``b = x[q]``,
``c = x[q+1]``, ``d = x[q+2]``, per component::

    c2 = a - b - c + d
    c1 = 3*c - a - b - d
    v  = sat(rnd(c2*mu + 256*c1, 9), 18)
    z  = sat(rnd(v*mu, 8) + b, 16)

This is the piecewise-parabolic Farrow structure with alpha = 1/2.

4.5 Delay tracking loop
-----------------------

At block start ``tau[a] = D[a]`` of pilot *k*, sign-extended. The
differential integrator starts at the slope that moves the delay difference
from pilot *k*'s to pilot *k* + 1's (*D'*) over the 6,656 samples between
them, and every other loop state below is zero::

    id = rnd(((D'[0] - D'[1]) - (D[0] - D[1])) * 315, 6)

For each sample *n* the loop computes timing errors from each path's
interpolated samples::

    gq[a]  = sat(rnd(G[a][n / 8], 8), 8)          8-bit gain
    w[a]   = sat(rnd(conj(gq[a]) * z[a][n], 7), 16)
    r(v)   = Re v when n mod 4 = 0, Im v when n mod 4 = 2
    e[a]   = sat(rnd(asr(r(w[a][n-4]) - r(w[a][n]), 5) * asr(r(w[a][n-2]), 4), 8), 16)
             when n is even and n >= 4, else 0

When *n* mod 8 = 6, a second error is taken from the Alamouti block that
starts at *b* = *n* - 6, on its combined samples ``u = w0 + conj(w1)`` in
the first half and ``u = w0 - conj(w1)`` in the second half (section 4.6,
with the 8-bit gains and without the rail filter)::

    uI0 = Re w0[b]   + Re w1[b+4]      uQ2 = Im w0[b+2] - Im w1[b+6]
    uI2 = Re w0[b+2] + Re w1[b+6]      uQ4 = Im w0[b+4] + Im w1[b]
    uI4 = Re w0[b+4] - Re w1[b]        uQ6 = Im w0[b+6] + Im w1[b+2]
    eI  = sat(rnd(asr(uI0 - uI4, 5) * asr(uI2, 4), 8), 16)
    eQ  = sat(rnd(asr(uQ2 - uQ6, 5) * asr(uQ4, 4), 8), 16)
    eu  = asr(eI + eQ, 1)              when n mod 8 = 6, else 0

The loop filter works on the common error, in units of 2\ :sup:`-16` of the
NCO's least significant bit. The differential term keeps its starting slope.
``KP`` and ``KI`` are the shifts of register ``LOOP_GAIN``::

    ec      = asr(e[0] + e[1], 1) + eu
    ic      = sat(ic + ec * 2^KI, 32)
    sc      = ec * 2^KP + ic + rc
    sd      = id + rd
    c       = sat(asr(sc, 16), 8),  rc = sc mod 65536
    d       = asr(sd, 16),  rd = sd mod 65536

The loop runs on every sample, with a zero error on odd samples. The
integrator is updated before the sum uses it, the remainders ``rc`` and
``rd`` are never negative, and ``tau`` wraps at 24 bits. The common step
``c`` is held within -128 to 127 (half a sample) and ``d`` never exceeds 2
in magnitude, so no sample moves an interpolator by more than one sample.
Strong signals can ask for more: the Alamouti error of a block at 3.5 times
the nominal gains reached -17,727, a step of -277. The error's sign
makes a late interpolation point reduce the delay.

The joint NCO adds both terms in one cycle::

    tau[0] = tau[0] + c + d
    tau[1] = tau[1] + c - d

The update computed from sample *n* is applied to the interpolation of
sample *n* + 5 and later (section 5.2). Samples 0 to 4 use the initial
delays.

Each path's own error ``e[a]`` sees the other antenna's signal turned by the
phase between the gains. Its gain on the common delay is proportional to
``|G_a|^4 + Re(conj(G0) G1)^2 - Im(conj(G0) G1)^2``, which vanishes at 90
degrees with equal magnitudes. The Alamouti error ``eu`` sees both antennas
through the combiner at every phase, but its zero moves when the two delays
differ. Their sum holds the common delay at every phase and delay difference
of section 4.11. Neither error measures the delay difference at 90 degrees,
so the difference follows the pilots' estimates instead of a loop.

4.6 Rail filters and Alamouti combiner
--------------------------------------

Each path's interpolated samples pass a rail filter, taken at even samples
only, outside the tracking loop. With the taps *T* = (-6, -1, 14, 24, 25)
and samples outside the block (``z[-4]`` to ``z[-1]`` and ``z[6400]`` to
``z[6403]``) read as zero, per component::

    y[n] = sat(rnd(T[0]*(z[n-4] + z[n+4]) + T[1]*(z[n-3] + z[n+3])
                 + T[2]*(z[n-2] + z[n+2]) + T[3]*(z[n-1] + z[n+1])
                 + T[4]*z[n], 6), 16)                                 n even

The taps (``FILTER_TAP0`` to ``FILTER_TAP4`` and ``FILTER_SHIFT`` in the
generated tables) keep the filtered pulse's centre at 1.00 of the rail's
peak. They minimize the noise together with the interference that the
trellis does not hold, at 10.5 dB of Eb/N0 and gain phases of 0, 45 and 90
degrees (section 4.11).
For Alamouti block *j*, with *n* = 8\ *j* + *i*,
*i* = 0 and 2, and ``P(x, y) = sat(rnd(x*y, 15), 16)`` per component::

    u[8j+i]   = sat(P(conj(G0[j]), y0[8j+i])   + P(G1[j], conj(y1[8j+4+i])), 16)
    u[8j+4+i] = sat(P(conj(G0[j]), y0[8j+4+i]) - P(G1[j], conj(y1[8j+i])),   16)

Odd combined samples are not formed: no bit is observed on them.

4.7 Trellis detector
--------------------

Bit *i* of the block is observed at combined sample 2\ *i*:
``o[i] = Re u[2i]`` for even *i* and ``Im u[2i]`` for odd *i*. Besides its
own bit, the observation holds the other rail's bits one and three bits
away, turned into its rail by the phase between the gains. Through the
combiner these terms cancel in pairs except for
``beta * X[j] * (x[p] + x[s])``, where ``x = 2b - 1``, ``beta`` is the
filtered pulse of the other rail one bit from its centre, and *p* and *s*
are the bit's neighbours on its chain:

- bits 4\ *m* and 4\ *m* + 1 form chain A with bits 4\ *m* - 3 and
  4\ *m* + 4, and bits 4\ *m* + 2 and 4\ *m* + 3 form chain B with bits
  4\ *m* - 1 and 4\ *m* + 6;
- so the predecessor *p* of bit *i* is bit *i* - 3 for *i* mod 4 = 0 or 2,
  and bit *i* - 1 for *i* mod 4 = 1 or 3;
- the term's sign is + on chain A and - on chain B.

The detector decides the bits jointly on a four-state trellis whose state
after bit *i* is the latest bit of each chain, state index
``2*A + B``. Bit *i* moves its own chain's bit and keeps the other. With the
coefficients ``C0`` and ``C1`` (Q1.15, registers ``TRELLIS_C0`` and
``TRELLIS_C1``), per bit::

    w = sat(rnd(o[i] * C0, 15), 16)
    k = sat(rnd(X[j] * C1, 15), 16),  negated when i mod 4 = 2 or 3
    branch(b, bp) = |w| when (b = 1 and w < 0) or (b = 0 and w > 0), else 0
                  + |k| when (k > 0 and b = bp) or (k < 0 and b != bp), else 0

where *b* is the new bit and *bp* its predecessor on the chain. This is the
sequence metric ``-x*w + x*xp*k`` with a constant added to each bit, so no
branch is negative; ``C1 / C0`` is ``beta`` relative to the filtered
pulse's centre. Each new state takes the smaller of its two candidate sums
and records the dropped bit *bp* as its decision. The candidate with
*bp* = 1 wins only when it is strictly smaller. The path metrics start at
zero, are unsigned and 20 bits wide, each candidate sum is capped at
2\ :sup:`20` - 1, and the metrics are reduced by their minimum after every
bit.

After bit *i* with (*i* + 1) mod 8 = 0 and *i* >= 39, the traceback starts
from the state with the smallest metric (lowest index on a tie), walks 40
steps back and releases bits *i* - 39 to *i* - 32 as one byte. At each step
it reads bit *i*'s chain bit from the state, then puts the decision in its
place. After bit 3,199 a final traceback from the best state releases bits
3,168 to 3,199 as four bytes. The oldest bit of a byte is its bit 7.

4.8 Reference model and tables
------------------------------

The reference model computes every quantity of this section bit for bit. It
also generates the pilot references, the Gram table and the default register
values, and writes them into ``rtl/detector_tables_pkg.sv``.

4.9 Signal conventions
----------------------

The model's transmitter follows IRIG-106 Chapter 2 for SOQPSK-TG (precoder,
TG frequency pulse with rho = 0.7, B = 1.25, T1 = 1.5, T2 = 0.5, h = 1/2)
and its space-time code. Antenna 0 sends the data bits *b0 b1 b2 b3* of each
Alamouti block as they are, and antenna 1 sends *not b2, b3, b0, not b1*.
The conventions the detector relies on are these.

- The precoder is ``alpha[k] = (-1)^(k+1) * (2a[k-1] - 1) * (a[k] - a[k-2])``,
  and the frequency pulse of ``alpha[k]`` is centred one bit before bit *k*.
- The starting phase is ``arg((2a0 - 1) + j(2a1 - 1))``, so bit *k* is
  centred at sample 2\ *k*, even bits on I and odd bits on Q, with the rail
  sign ``2b - 1``.
- Pilot bit 0 has an even bit index, since a frame holds 3,328 bits.
- Each antenna's pilot is the first 128 bits of an 8-bit maximal-length
  sequence started from all ones, x^8 + x^4 + x^3 + x^2 + 1 for antenna 0
  and x^8 + x^6 + x^5 + x + 1 for antenna 1. These stand in for the
  standard's pilot sequences, which the model does not reproduce.
- The pilot reference is the pilot waveform averaged over the six unknown
  data bits on each side, quantized as ``sat(round(128 s), 8)``.

The register defaults fitted by the model are ``LOOP_GAIN`` = 0x10A
(``KP`` = 10, ``KI`` = 1), ``TRELLIS_C0`` = 0x4000 (0.5) and
``TRELLIS_C1`` = 0x2496 (0.2858). ``C0`` is fixed and ``C1`` is ``C0`` times
the filtered pulse of the other rail one bit from its centre (0.572 of the
centre), fitted by least squares on a noiseless waveform. ``GRAM_SHIFT`` is 31, and the Gram table's
entries lie between -9,498 and 68,419.

4.10 Estimate precision
-----------------------

The eight-bit pilot reference moves the estimates by far less than their
noise. The table below is from ``model/reference_precision.py`` (200 trials
a row, gain magnitudes 0.3 to 0.45, delays of -6 to +6 samples). The noise
column compares a full-precision least-squares estimator on noisy and
noiseless input, the reference column the same estimator with the Q1.7 and
the exact reference, and the integer column the integer estimator of 4.2
against full precision. Figures are rms, gains in Q1.15 LSB and delays in
1/256 sample.

==========  =========  =========  =========  =========  =========  =========
Eb/N0 (dB)  Gain       Gain       Gain       Delay      Delay      Delay
            noise      reference  integer    noise      reference  integer
==========  =========  =========  =========  =========  =========  =========
6           826.6      51.8       139.8      23.52      0.24       13.13
10          528.3      10.0       172.2      15.32      0.18       12.37
14          344.9      9.9        167.3      9.35       0.15       12.64
20          167.9      9.7        152.6      4.98       0.12       12.15
==========  =========  =========  =========  =========  =========  =========

The integer column is dominated by the ``max + min/2`` magnitude of 4.2,
which biases the delay by about 12/256 sample rms. The tracking loop removes
that bias within the first bits of the block. With the same magnitude in the
floating-point estimator, the integer estimator agrees within 0.4 LSB of
gain and 0.29/256 sample of delay.

4.11 Detection limits
---------------------

The figures of this section are from the bit-exact model of the whole
detector (pilot estimates, tracking loop, rail filters, combiner and
trellis). ``model/detection_limits.py`` produced the tables of
4.11.1 to 4.11.4, recorded in ``runs/detection_limits.txt``, and
``model/loss_budget.py`` the figures of 4.11.5, recorded in
``runs/loss_budget.txt``. Gains are 0.35 each unless stated, the delays
0.3 sample, and antenna 0's phase is drawn at random for each stream.

4.11.1 Gain phase and ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One noiseless frame (3,200 bits) was detected for every phase of antenna 1
against antenna 0 from 0 to 345 degrees in steps of 15, at the gain ratios
1:1, 2:1 (0.44 and 0.22) and 1:2, and with each antenna alone at 0.45 and
the other gain zero. None of the 120 frames has a bit error. The same holds
at every common delay from -7 to +6 samples. The detector is specified for
every gain phase and for either antenna alone.

4.11.2 Delay difference
~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the bit errors of one noiseless frame against the
delay of antenna 1 minus that of antenna 0 and the gain phase.

==========  =====  =====  =====  =====  =====  =====  =====  =====
Difference  0°     45°    90°    135°   180°   225°   270°   315°
==========  =====  =====  =====  =====  =====  =====  =====  =====
-2.00       15     194    362    143    1232   132    352    204
-1.50       3      77     148    8      2      12     242    96
-1.00       0      0      14     0      0      0      66     0
-0.75       0      0      0      0      0      0      6      0
-0.50 to    0      0      0      0      0      0      0      0
+0.75
+1.00       0      0      18     0      0      0      44     0
+1.50       2      30     168    25     810    30     185    25
+2.00       9      163    333    155    1356   150    353    175
==========  =====  =====  =====  =====  =====  =====  =====  =====

Each path is interpolated at its own antenna's delay, so the other
antenna's signal in that path is sampled off by the difference, and the
pairs of the combiner no longer cancel exactly. At 90 and 270 degrees the
remainder couples bits 4\ *m* and 4\ *m* + 3, and 4\ *m* + 1 and
4\ *m* + 2, by about 0.32 of a bit's level at one sample of difference,
and the four-state trellis holds only one of the two pairs. Without noise
the detector is specified for delay differences within 0.5 sample at every
gain phase, and within 1 sample at phases within 45 degrees of 0 or 180
degrees. With noise the remainder costs margin well inside that range
(table below). Beyond
that it keeps running without any loss of lock, and its error count rises
with the difference as the table shows.

The model has a trellis option, not in the RTL, that adds the missing
terms in proportion to the cross term and to the delay difference of the
two paths (``model/detection_limits.py --difference``, recorded in
``runs/detection_limits_difference.txt``). The chain terms of bits 4\ *m*
and 4\ *m* + 3 grow by 72/128 of the trellis coupling per sample and those
of 4\ *m* + 1 and 4\ *m* + 2 shrink by the same, the pair 4\ *m* + 1 and
4\ *m* + 2 is coupled by 152/128 per sample, and the pair 4\ *m* and
4\ *m* + 3 by the same through a register that holds each survivor's bit
4\ *m*. The difference is clipped to two samples, since a path without
signal has an arbitrary delay. With the option the frames from -1 to +1
sample have no bit error at any of the eight phases, F1 and F4 stay met,
and the error rate at equal delays is within 0.06 dB of the table in
4.11.3. The table below gives the Eb/N0 at a bit error rate of 1e-4 at
delay differences, under the conditions of 4.11.3, without and with the
option (``model/detection_limits.py rate_delay``, recorded in
``runs/detection_limits_rate_delay.txt`` and, with ``--difference``,
``runs/detection_limits_rate_delay_difference.txt``). Where 12 dB does not
reach 1e-4, the rate at 12 dB is given.

==========  ==================  ==================  ==================  ==================
Difference  45°, without        45°, with           90°, without        90°, with
==========  ==================  ==================  ==================  ==================
0           10.25 dB            10.27 dB            9.92 dB             9.91 dB
+0.50       11.84 dB            10.72 dB            3.4e-4 at 12 dB     10.69 dB
+0.75       5.7e-4 at 12 dB     11.29 dB            4.7e-3 at 12 dB     11.45 dB
+1.00       3.5e-3 at 12 dB     1.8e-4 at 12 dB     2.0e-2 at 12 dB     2.3e-4 at 12 dB
==========  ==================  ==================  ==================  ==================

The option takes most of the loss that the remainder causes with noise,
even where a noiseless frame has no error, but leaves 1.0 to 1.5 dB at
0.75 sample and misses 1e-4 at 1 sample. It needs a multiplier and about
four more adders in the trellis's branch cycle, so it is left for a later
release.

4.11.3 Error rate
~~~~~~~~~~~~~~~~~

Eb/N0 is the total received power of both antennas times the bit period,
over the noise density, with the noise taken over the bandwidth of two
samples a bit. Each noise component of a sample then has the variance
``(|g0|^2 + |g1|^2) / (Eb/N0)``, as in 4.10. The table below gives the bit
error rate with equal gains and delays at four gain phases and with one
antenna alone (0.5), each point running until it has 100 errors or
3.3 million bits.

=========  ========  ========  ========  ========  ========  ========
Eb/N0 dB   0°        45°       90°       135°      One       OQPSK
=========  ========  ========  ========  ========  ========  ========
4          2.16e-2   2.30e-2   2.57e-2   2.24e-2   2.11e-2   1.25e-2
6          6.93e-3   6.88e-3   6.99e-3   6.65e-3   6.23e-3   2.39e-3
8          1.55e-3   1.35e-3   1.20e-3   1.20e-3   9.96e-4   1.91e-4
9          5.81e-4   5.62e-4   3.05e-4   3.91e-4   3.26e-4   3.36e-5
10         2.01e-4   1.40e-4   8.71e-5   1.34e-4   1.04e-4   3.87e-6
10.5       1.28e-4   7.25e-5   4.06e-5   7.59e-5   3.87e-5   1.08e-6
11         6.64e-5   3.56e-5   1.69e-5   4.27e-5   1.95e-5   2.61e-7
12         1.98e-5   9.47e-6   2.66e-6   6.51e-6   2.07e-6   9.01e-9
=========  ========  ========  ========  ========  ========  ========

Interpolated between the two points around it, each with at least 100
errors, a bit error rate of 1e-4 is reached at the Eb/N0 listed below.

================  ========  ========  ========  ========  ===========
Gain phase        0°        45°       90°       135°      One antenna
================  ========  ========  ========  ========  ===========
Eb/N0 (dB)        10.69     10.25     9.92      10.26     10.02
From OQPSK (dB)   2.29      1.85      1.52      1.86      1.62
================  ========  ========  ========  ========  ===========

Every phase stays within 2.5 dB of coherent OQPSK (8.40 dB). The spread
between phases is 0.76 dB, and the specification's limit of 0.5 dB is not
met (section 4.11.5 gives the cause). Release 1.1 needed about 15 dB at
0 degrees and lost the link at 90 degrees.

4.11.4 Tracking
~~~~~~~~~~~~~~~

The channels of the ``drift``, ``drift_fast`` and ``gain_change`` cases
(delay drift of up to 3 samples a frame, delay differences changing by up
to 0.15 sample a frame, gain rotation and fade, and register changes during
the first block) were run without noise at gain phases of 90 and 135
degrees. None of their blocks has a bit error.

4.11.5 Parts of the loss
~~~~~~~~~~~~~~~~~~~~~~~~

The table below splits the loss at a bit error rate of 1e-4 into its parts
for the observation of release 1.1 (one sample a bit) and of this release
(rail filter). The energy column is the rail pulse's energy that the
observation misses against a matched filter. The rest is what remains of
an observation after its own bit and the terms that the trellis holds,
relative to the bit's level. The ideal column is the Eb/N0 that a detector
with exact gains and timing needs when the rest acts as noise, and the
last column adds the estimates, the tracking loop and the integer
arithmetic.

=======  ======  =========  ======  ==========  ============
Release  Phase   Energy dB  Rest    Ideal (dB)  Model (dB)
=======  ======  =========  ======  ==========  ============
1.1      0°      4.40       0.189   15.18       about 15
1.1      45°     4.40       0.272   above 16    no lock
1.1      90°     4.40       0.335   above 16    no lock
1.2      0°      0.24       0.141   10.31       10.69
1.2      45°     0.24       0.128   9.91        10.25
1.2      90°     0.24       0.113   9.50        9.92
=======  ======  =========  ======  ==========  ============

The rail filter recovers 4.16 dB of the pulse's energy. The chain trellis
holds the cross term that 1.1 left in the observation at phases away from 0
and 180 degrees. Estimates, loop and arithmetic cost about 0.4 dB at every
phase. What remains is the nonlinear part of the SOQPSK-TG waveform, which
the linear combiner does not cancel. Near 0 and 180 degrees it adds up
across the two antennas (rest 0.141), near 90 degrees it falls on the other
rail (0.113), and that difference is the spread of 4.11.3. The filters
tried are listed below (``--taps`` of ``model/detection_limits.py``, rate
part, recorded in ``runs/detection_limits_3taps.txt``,
``runs/detection_limits.txt`` and ``runs/detection_limits_11taps.txt``;
the three taps are given as (26, 32, 26) / 64).

=================================  =====  =====  =====  =====  ======
Rail filter                        0°     45°    90°    135°   Spread
=================================  =====  =====  =====  =====  ======
3 taps (13, 16, 13) / 32           11.27  10.75  10.34  10.75  0.93
9 taps, fitted at 0, 45 and 90°    10.69  10.25  9.92   10.26  0.76
11 taps, fitted at 0° alone        10.66  10.33  10.16  10.40  0.50
=================================  =====  =====  =====  =====  ======

The eleven-tap filter narrows the spread by losing 0.24 dB at 90 degrees
while it gains 0.03 dB at 0 degrees, and with 100 errors a point its spread
is not told apart from 0.5 dB. The nine taps are kept, since they are
better at every phase but 0 degrees.

5 Pipeline
==========

5.1 Sample strobe
-----------------

``sample_input`` registers ``smp_valid`` once into the strobe, which enables
every sample-rate register in the same cycle. Copies of the strobe register
split its fanout. Two input copies serve the buffer's writes and the
sequencer, and five chain copies serve the interpolators, the loop, the
combiner and the buffer's path reads. Each copy is registered once and kept
from merging. Every path between sample-rate registers is a single-cycle
path.

At a block's 6,400th strobe the chain still holds the block's last samples.
The loop takes its last samples 5 strobes later, and the combiner ends its
count 17 strobes later, one strobe after its last observation. From the 6,400th strobe until that
last one, the chain copies are registered from a tick every three cycles
instead of ``smp_valid``, so the block ends without further input. Samples
accepted in that time are written to the buffer as usual. At the full rate
the ticks fall in the cycles of the input strobes. The next block starts at
least 248 samples later (3.3), so its strobes never meet the ticks.

5.2 Tracking loop latency
-------------------------

The loop is counted from the edge that loads an interpolator's output
register to the edge that loads the delay derived from it into that
interpolator's delay register. It takes three strobes, 9 cycles at the full
sample rate, against the limit of 10. Inside them, clock-rate registers
split the work as listed below, so no clock stage holds more than one
narrow product or one wide sum.

==============  ====================================================  ========
Part            Content                                               Cycles
==============  ====================================================  ========
Timing error    gain products, the two halves of each path's error    3
                product and the Alamouti error's two products
Loop filter     error rounding, the common error, shifts, the         4
                integrator and both steps
Joint NCO       ``c + d`` and ``c - d``, then both 24-bit delay sums  2
==============  ====================================================  ========

The interpolator adds two sample-rate stages from its delay register to its
output register, so the update from sample *n* reaches sample *n* + 5.

5.3 Estimator schedule
----------------------

Each pass reads 259 consecutive samples at one sample per cycle and
broadcasts each sample to all lanes. Lane *j* of pass *q* holds hypothesis
-8 + 4\ *q* + *j* and correlates with the reference delayed by *j* samples.
A read waits until its sample has been written, so a pause in the input
stalls the pass with its reference delay line and accumulators. Pass 1
starts when position 165 of the frame has been written, the earliest at
which no pass waits at the full sample rate. The worst-case latency from the
pilot's last sample (position 255) to ``est_valid`` is given in
``doc/interface.rst`` section 4.

6 Memory
========

6.1 Banks
---------

Each SRAM is an ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind an ``sram_bank``
wrapper, which ties ``A_BIST_EN`` and every BIST input low, ``A_BM`` and
``A_DLY`` high. Bank *b* holds words 512\ *b* to 512\ *b* + 511. Sample
address *s* lies in word *s* / 2, half *s* mod 2. Half 0 is bits 31:0 and
half 1 bits 63:32, each with I in the upper 16 bits.

6.2 Access schedule
-------------------

The buffer grants one access per cycle on a fixed six-cycle schedule.

=======  =======  ==============  ==========  ==========  ==============  ==========
Cycle    0        1               2           3           4               5
=======  =======  ==============  ==========  ==========  ==============  ==========
Access   write    interpolator 0  estimator   estimator   interpolator 1  estimator
=======  =======  ==============  ==========  ==========  ==============  ==========

The schedule's phase follows the write counter, so a mark never shifts it.
When the input pauses, the schedule holds in an estimator cycle until the
next strobe. Estimator cycles without a pass serve the interpolators'
prefetch. A read returns three cycles after its slot: the addressed bank's
output is captured in that bank's own register beside its pins, and a
one-hot AND-OR mux selects it into the read-data register. The mux first ORs
the two banks that face each other across a pin channel, and only these
four partial words leave the channels, so no net of the mux crosses an SRAM
row. ``A_MEN`` is low
in every idle cycle. Its register is part of a scan chain, so an AND gate
with ``scan_en`` after the register holds it low during shift.

Each path port keeps a ring of four words. Two words are not enough, because
a start at an odd address followed by two takes of 2 empties them before a
refill arrives. A path is served in an estimator cycle ahead of the
estimator when it holds fewer than 5 samples, counting reads in flight (6
during its first two strobes). At its own slot a path reads whenever its
ring has room. ``path_ready`` comes at most 11 cycles after ``path_start``.
A pass of 259 samples takes 266 cycles with the paths idle and 316 cycles
when both paths take samples at the worst legal pattern.

A sample in half 0 can be read before its word is written, from the packing
register through one more input of the bank mux, so the estimator stream
never waits for a sample that has already been accepted.

7 Clocks, Resets and Test
=========================

7.1 Clocks and modes
--------------------

The clocks and their periods in each mode are listed below. There is no
divided or generated clock.

===========  =========  ==============  ================
Clock        Port       Mode ``func``   Mode ``shift``
===========  =========  ==============  ================
``clk``      clk        8.68 ns         40 ns
``reg_clk``  reg_clk    20 ns           40 ns
===========  =========  ==============  ================

``reg_clk`` is asynchronous to ``clk``.

7.2 Resets
----------

``rst_n`` resets the main domain and ``reg_rst_n`` the register port. Each
is asserted asynchronously and released through a two-stage
``reset_synchronizer``. The handshake's ``clk`` side is cleared
synchronously by ``reg_rst_n`` through a two-flop ``synchronizer``, so its
assertion never cuts a write in the running main domain. ``rst_n`` only holds
off the start of an access, through its own two-flop synchronizer.
``doc/interface.rst`` gives what each reset does at the ports.

7.3 Test
--------

Test uses full scan with muxed scan flops. ``test_mode`` makes every clock
gate transparent through its test input and bypasses the reset
synchronizers. ``scan_en`` selects shift and holds ``A_MEN`` low. The
``clk`` domain has eight chains and the ``reg_clk`` domain one, so no chain
crosses domains. No chain ends on a synchronizer's first stage. The scan
ports stand in the RTL, with ``scan_out`` tied low until the flow stitches
the chains.

7.4 Clock gating
----------------

Every register group that loads on an enable takes its clock through a
``clock_gate`` instance (an ``sg13g2_slgcp_1`` with ``test_mode`` on its test
input) whose enable is that load condition. The RTL has 153 gates after
elaboration. A group stays on the free-running clock only in these cases:

- it loads in more than half of the workload's cycles;
- it is the control that decides a gate's enable, so it must act in the
  cycle before that gate opens (the register port's handshake, the
  register file's ``released`` flag);
- it is a one-cycle pulse or flag that must clear in the next cycle;
- it is a synchronizer or reset synchronizer.

The strobe and the broadcast estimates load through gates or every cycle
and take no multicycle exception. The free-running groups are listed below
with their load share, the share of ``clk`` cycles of the workload run in
which at least one of their registers changes (``make gate-share``, report
in ``runs/gate_share.txt``, reg_clk cycles for the port's ``reg_clk``
side).

========================================  ======  ==========  ========================
Group                                     Bits    Load share  Reason
========================================  ======  ==========  ========================
Buffer index and word count               6       97.3%       most cycles
Sample input (holdoff, tick, copies)      12      97.3%       most cycles
Combiner control flags, path selects      26      97.3%       one-cycle flags
Loop control (state, phases, start)       7       97.3%       most cycles
Buffer tag pipeline                       50      65.2%       most cycles
Buffer SRAM enable, write and read        9       64.0%       one-cycle pulses
Trellis schedule and flags                13      60.8%       most cycles
Output valids                             3       2.6%        one-cycle pulses
Register port, reg_clk side               2       0.10%       handshake
Register port, clk side                   3       0.06%       handshake
Sequencer flags                           13      0.04%       one-cycle flags
Register file ``released``                1       0.00%       opens its gate in reset
========================================  ======  ==========  ========================

Yosys counts 283 free-running register bits on ``clk`` at release 1.2;
the 16 that lie outside the groups above were not classified. The loop's
two path addresses, free-running in release 1.2, load through the loop's
start gate. The estimator's control, also free-running in release 1.2,
loads through a gate that opens on a clear, the flush or a busy state,
since in the idle state every one of its registers loads its own value.
Yosys counts 159 free-running bits on ``clk`` at this RTL. The datapath
gates of the interpolators and the loop open only in a run window, from
the loop's start state until the block's last samples have left the
pipeline, and the loop's Alamouti factors and their product only while
they may hold a non-zero value. The workload opens the gates for 8.83% of
their cycles on average (10.76% at release 1.2), and the report gives
each gate's share. The trellis branch metrics
and minimum and the loop's gain shifts, free-running in release 1.1, load
through gates.

8 Unit Interfaces
=================

The signals between units are listed below. All are in the ``clk`` domain.

=========================  ==========  =====================================================
Signal                     From        Meaning
=========================  ==========  =====================================================
``strobe``                 input       sample strobe, input copies
``chain_strobe``           input       sample strobe of the chain (5.1)
``sample[31:0]``           input       accepted sample, I in 31:16
``sample_mark``            input       the accepted sample is a mark
``write_address[12:0]``    buffer      sample address of the sample under the strobe
``written_count[12:0]``    buffer      samples written since reset, saturating at 7,168
``estimate_start``         sequencer   start the estimator on ``estimate_mark``
``estimate_mark[12:0]``    sequencer   sample address of the pilot's mark
``estimate_abort``         sequencer   abandon the estimate in progress
``estimate_done``          estimator   results valid, one cycle
``estimate_gain0/1``       estimator   Q1.15 gains, I in 31:16
``estimate_delay0/1``      estimator   24-bit delays in 1/256 sample
``block_start``            sequencer   first strobe of a block, with its base address
``block_end``              combiner    last chain strobe of a block, one cycle late
``block_base[12:0]``       sequencer   sample address of position 256 of the block's frame
``block_active``           sequencer   a block is being detected
``block_gain*, _delay*``   sequencer   estimates of both pilots, held for the block
``block_delay_change``     sequencer   change of the delay difference from the block's
                                       opening pilot to its closing pilot (4.5)
``observation[15:0]``      combiner    observation *o* of one bit (4.7)
``cross[15:0]``            combiner    cross term *X* of the bit's Alamouti block
``byte_valid, byte[7:0]``  trellis     one output byte
``block_done``             trellis     last byte of the block sent
=========================  ==========  =====================================================

One ``gain_interpolator`` inside the loop forms the gains of 4.3 for both
the loop and the combiner. It advances in the second cycle after the strobe
that loads the interpolator outputs of sample 8\ *j* + 7, which serves the
loop's timing error and the combiner's products of the next block. The
combiner holds the rail filters, forms the cross term of each Alamouti
block in idle multiplier cycles and passes each bit's observation with it
to the trellis, which scales both by ``C0`` and ``C1``.

The buffer's estimator port streams consecutive samples from a start address
at one sample per cycle at most, and waits while a sample is not yet written.
Each interpolator port holds the next two samples of its path and takes 0, 1
or 2 of them per strobe.

9 Ports
=======

``doc/interface.rst`` lists every port and register. The ports sit on the
die edges given in section 10.

10 Floorplan
============

10.1 Outline
------------

The die is a 1.6:1 rectangle with the core 10 um inside it on every side.
Its size was fixed at RTL freeze from a starting utilization of 53%,
counting the synthesized cells of section 12 and the seven SRAMs over the
core. The outline follows from them as below.

==========================  ==================================================
Step                        Value
==========================  ==================================================
Cells at RTL freeze         1,130,106 um\ :sup:`2`, synthesis buffers included
SRAMs                       7 x 784.48 x 191.34 um, 1,050,717 um\ :sup:`2`
Core at 53%                 4,114,760 um\ :sup:`2`
Rows                        425 of 3.78 um, the smallest count that reaches
                            that core with the die at 1.6:1 and the core on
                            whole sites of 0.48 um
Core                        2,582.4 x 1,606.5 um, 5,380 sites a row
Die                         2,602.4 x 1,626.5 um
Starting utilization        52.57%
==========================  ==================================================

Scan, the clock tree, repair and antenna diodes add a third to the cell area
(section 11.3), so the routed design fills 61.64% of the core, filler aside.

10.2 Macros
-----------

The SRAMs block Metal1 to Metal4, and their pins lie on one long edge. They
stand in two columns and four rows from the core's north edge. Their places
in the routed database of f72a1a6 are listed below, with top edges below the
core's north edge after snapping to the rows.

=====  ==========  ===========  ===============  ============
Row    Banks       Orientation  Top edge below   Pins face
                                north
=====  ==========  ===========  ===============  ============
A      0, 1        R0           0 um             south
B      2, 3        MX           279.72 um        north
C      4, 5        R0           487.62 um        south
D      6           MX           767.34 um        north
=====  ==========  ===========  ===============  ============

Counted from the core's west edge, the west column spans 0 to 784.48 um and
the east column 934.56 to 1,719.04 um. The stack is 958.68 um high, which
leaves a south band of 647.82 um below bank 6 and an east band of 863.36 um
beside the stack. The spaces between the banks and their placement rules are
listed below.

=====================  ============  =========================================  ===============
Space                  Size          Content                                    Cells
=====================  ============  =========================================  ===============
Channel of rows A, B   88.38 um      pins of banks 0 to 3, with each bank's     at most 33%
                       high          capture register, first mux level, input
                                     drivers and hold cells
Rows B and C           16.56 um      backs of the banks                         none
Channel of rows C, D   88.38 um      pins of banks 4 and 6, as above            at most 33%
                       high
Column gap             150.08 um     vertical routes past the banks             at most 20%
                       wide                                                     beside A to C
Halo                   2 um          round every bank                           none
=====================  ============  =========================================  ===============

The cells a channel holds come to about 7,000 um\ :sup:`2` a bank, so the
four banks of the upper channel fill 18% of its 151,900 um\ :sup:`2` and the
two of the lower channel 20% of its 69,300 um\ :sup:`2`. The limit of 33%
leaves room for repair. The global router sees no vertical track over a bank,
and about 300 nets cross rows B and C between the upper channel and the south
band, so the gap is kept mostly for routes. Bank 5 faces south into the free
area east of bank 6.

10.3 Regions and pins
---------------------

The clock pin and the sample input sit on the west edge near the south-west
corner, ``clk`` at 100 um and ``rst_n`` at 120 um, with the sample group
above them in the region from 170 um. Data and estimates leave the east edge
in the region from 40 um, in its south half. The register port sits on the
south edge from 40 um east of the middle, with its clock and reset in the
middle of its group, and the scan ports at the west end from 40 um. West and
east pins are on Metal3, south pins on Metal2. The pin placer packs each
group at one end of its region, and the integration notes
(``doc/integration.rst``, section 3) list every pin as placed.

Placement is timing-driven and holds no unit to a region. The pins, the SRAM
stack and the blockages steer it, and the units settle as listed below,
given as the median position of their cells in the routed database of
f72a1a6.

========================  ==============  ==============================================
Unit                      Median x, y     Placed
                          (um)
========================  ==============  ==============================================
Sample input              240, 410        west edge, beside the sample pins
Sample buffer             1,860, 1,340    SRAM channels, and the east band beside rows
                                          A and B
Pilot estimator           1,550, 580      south band, centre and east
Delay interpolator 0      2,170, 1,550    north-east corner
Delay interpolator 1      2,430, 1,170    east band, middle
Delay tracking loop       530, 210        south band, west half
Alamouti combiner         760, 210        south band, west half, along the south edge
Trellis detector          2,180, 1,000    east band
Frame sequencer           2,370, 310      south-east
Outputs                   2,510, 290      east edge, at the data pins
Register port             1,290, 50       south edge, at the register pins
Register file             1,030, 90       south edge, beside the register port
========================  ==============  ==============================================

The bank-mux select registers of the sample buffer sit in the south band and
drive both SRAM channels through the column gap. That path is the worst
setup miss of section 11.1.

10.4 Power grid
---------------

The grid is listed below as built. The TopMetal1 straps run from the south
die edge to the north one and are the block's supply pins. Each drops a via
stack to every Metal1 rail that it crosses.

=========  ==========  ==========  ===================================  =======================================
Layer      Direction   Width (um)  Pitch (um)                           Purpose
=========  ==========  ==========  ===================================  =======================================
Metal1     horizontal  0.44        7.56, VDD and VSS on alternate row   cell rails
                                   edges
TopMetal1  vertical    2.2         75.6 for each net, VDD 37.8 from     supply pins, 34 for each net
                                   VSS
Metal5     horizontal  4.0         24, VDD 12 from VSS, over each SRAM  join the SRAMs' Metal4 ``VDD!``,
                                                                        ``VDDARRAY!`` and ``VSS!`` pins to
                                                                        TopMetal1
=========  ==========  ==========  ===================================  =======================================

The TopMetal1 pitch is 20 rows. Both ``VDD!`` and ``VDDARRAY!`` connect to
``VDD``. There is no ring and nothing on TopMetal2, which belongs to the
chip. Signals route on Metal1 to Metal5. The static IR drop that this grid
gives is in the integration notes, section 10.

10.5 Clock
----------

The clock enters on the west edge near the south-west corner. The tree
builder builds the whole tree with ``sg13g2_buf_16`` repeaters about 500 um
apart on Metal4 and Metal5 and at most eight loads a driver, without dummy
loads. It treats the clock gates and the SRAM clock pins as the sinks of a
top tree, gives each gate a tree of its own, and balances the gated trees
against the free registers' tree with delay buffers. After the builder,
gates that drive several root buffers get ``sg13g2_buf_8`` roots, gates of
eight registers or fewer drive them directly, delay buffers above late pins
are removed where the earliest pin stays first, and late registers move to
a near leaf of the same root. Since b5db0d6, a leaf whose latest pin comes
more than 0.5 ns after the earliest pin of the tree on placement
parasitics then moves its buffer's input one level up, or gets a stronger
buffer. Each repair round on the routed database
gives far register pins with more than 140 ps of clock slew at the typical
corner a copy of their leaf buffer beside them, on that buffer's own input
net, or an ``sg13g2_buf_8`` below the leaf where a clock gate drives it or
its input net already has eight loads. Each input of a tree buffer with
more than 0.3 ns of slew at the slow corner gets a copy of its net's driver
beside that driver, on the driver's own input net. Since b5db0d6 the
rounds also hold the skew at the slow corner on sign-off's extraction
within 0.55 ns, with the same moves for late leaves and a ``sg13g2_buf_2``
in front of each leaf more than 0.55 ns before the latest pin, and the
SRAM clock chains are ``sg13g2_buf_2``. The tree in the routed
database of e10ab16 (RTL of 1fdb1b7, detector 1.2), release 1.2, is made up
as listed below (``make check-tree``, with the moves and copies from the
logs of the clock tree stage and the first repair round).

=======================  ==============================================================
Part                     As built
=======================  ==============================================================
Gated trees              155 ``sg13g2_slgcp_1`` gates on ``clk`` (147 of the RTL and
                         eight copies of interpolator and loop gates, made by gate
                         cloning before the tree stage), two on ``reg_clk``
Free registers           285 on ``clk``, in a tree of their own behind delay buffers
Fanout                   50 copies of small nets' root buffers, so that no driver has
                         more than eight loads
Far registers            a register over 300 um from its leaf moves to a nearer leaf of
                         the same root with room (27 moved), and 2 leaves were
                         added for those with none
SRAM clock pins          on the clock input net of their bank's capture gate, behind
                         six ``sg13g2_buf_8``, so that each SRAM leads its capture
                         registers
Clock pins               9,254 registers and 7 SRAMs on ``clk`` at 9 to 15 cells below
                         the pin, 8,969 of the registers behind a gate; 87 registers
                         on ``reg_clk``, 81 behind a gate
Long nets                three copies of ``delaybuf_59_clk`` (``sg13g2_buf_16``), whose
                         leaf inputs read 0.361 to 0.571 ns of slew at the slow corner,
                         made by the first repair round so that each far leaf has a
                         wire of its own
Far clock pins           five ``sg13g2_buf_8`` below leaves that clock gates drive
                         directly (a copy of the loop's start gate, the trellis's byte
                         gate and three of its decision store gates), for 4 to 8 far
                         pins each, made by the first repair round
Cells                    2,203 ``sg13g2_buf_16`` and 139 ``sg13g2_buf_8`` on ``clk``,
                         29 ``sg13g2_buf_16`` on ``reg_clk``; no cell that reaches no
                         clock pin
=======================  ==============================================================

The clock check on the sign-off SPEF of that database gives the insertion
delays below.

==========  =================  ==========  ==========================
Corner      Insertion (ns)     Skew (ns)   SRAM ahead of capture (ns)
==========  =================  ==========  ==========================
slow        2.065 to 2.532     0.467       0.031 to 0.083
typical     1.328 to 1.650     0.322       0.030 to 0.057
fast        0.901 to 1.170     0.268       0.010 to 0.025
==========  =================  ==========  ==========================

The latest pin at the slow corner is 168 ps inside 2.7 ns, the skew is
within 0.6 ns at every corner, and each SRAM leads its capture registers.
The copies on slow tree inputs exist because, in the third closing run
toward release 1.1, one ``sg13g2_buf_16`` drove the SRAM bank leaves over
862 fF of routed wire, partly on Metal2 in the channel between the SRAM
columns, and the latest pin was 2.832 ns (``runs/closure.rst``, sections 11
and 12). The mean arrival, to which the port budgets count, is 2.323 ns at
the slow corner. The integration notes, section 6, list ``reg_clk`` and the
other corners.

Since 85c0106 each clock buffer is sized by load after the builder. A
leaf buffer becomes ``sg13g2_buf_2`` on a net of up to 100 um,
``sg13g2_buf_4`` up to 200 um and ``sg13g2_buf_8`` beyond, and a buffer
above the leaves becomes ``sg13g2_buf_8`` on a net of up to 300 um (400 um
from c817955), so that ``sg13g2_buf_16`` is left only on the long trunk
nets. From c817955, up to four free registers that stand beyond a gap of
over 100 um at either end of a clock root's free registers are taken off
the root while the builder runs, so that they do not widen its box, and
go on their nearest leaf afterwards; a clock gate that drives its
registers itself gets the repair rounds' ``sg13g2_buf_2`` delay after the
gate rather than in front of its clock input. From 2c25242 the builder's
delay buffers that drive only the next delay buffer over 100 um at most
are ``sg13g2_buf_4``. The tree on
``clk`` in the routed database of the closing run at 383d144, release
1.3, is listed below by level below the clock port (``make check-tree``).
Clock pins are those of the registers and SRAMs. The tree on ``reg_clk``
holds three ``sg13g2_buf_16``, eight ``sg13g2_buf_8``, four
``sg13g2_buf_4`` and 14 ``sg13g2_buf_2`` for 87 registers at levels 5 to
7.

=====  ========  =======  =======  =======  =======  ===========
Level    buf_16    buf_8    buf_4    buf_2    Gates  Clock pins
=====  ========  =======  =======  =======  =======  ===========
1             1        -        -        -        -            -
2             1        1        -        -        -            -
3             2        1        -        -        -            -
4             2        3        -        -        -            -
5             4        3        -        -        -            -
6             3       11        -        -        6            -
7            10       12        -        -       23            -
8            20       95        -        -       16            -
9            43      129       97      303       20        1,888
10           24       69       78      669       34        3,744
11            6       88       64      227       41        1,678
12            1       28       75      228       15        1,547
13            4        6       12       27        1          179
14            9        1        4       12        -           63
15            -       16       11       11        -          165
=====  ========  =======  =======  =======  =======  ===========

Of the 9,257 registers on ``clk``, 9,097 are behind one of 156 clock
gates, and no clock cell drives nothing. The clock check on that run's
sign-off SPEF gives the insertion delays below.

==========  =================  ==========  ==========================
Corner      Insertion (ns)     Skew (ns)   SRAM ahead of capture (ns)
==========  =================  ==========  ==========================
slow        2.003 to 2.553     0.550       0.043 to 0.100
typical     1.291 to 1.610     0.319       0.036 to 0.066
fast        0.872 to 1.082     0.210       0.018 to 0.032
==========  =================  ==========  ==========================

The latest pin at the slow corner is 147 ps inside 2.7 ns, the skew is
within 0.6 ns at every corner, and each SRAM leads its capture
registers. The mean arrival, to which the port budgets count, is
2.220 ns at the slow corner.

11 Budgets
==========

11.1 Register to register
-------------------------

The register-to-register budget at the slow corner is derived below.

==============================  ==========
Item                            ns
==============================  ==========
Period                          8.68
Setup uncertainty               -0.26
Scan flop clock to output       -0.47
Scan flop setup                 -0.34
Clock derate (5% of latency)    -0.10
Data derate (5%)                -0.36
Logic and wire                  7.15
==============================  ==========

The sign-off run of f72a1a6 misses it by 2.068 ns at the slow corner at 62
endpoints. Timed again on that run's parasitics, 19 of them are the sample
buffer's read-data registers behind the bank mux (section 10.3), and the
other 43, in the estimator, combiner, loop and trellis, miss by at most
0.25 ns.

11.2 Ports
----------

Port budgets count from the mean clock arrival at the registers, so the
insertion delay comes off neither side. What the period leaves inside the
block, after the budget outside it and the setup uncertainty, is derived
below. It holds the input buffer, wire and setup of the capture register,
or the clock to output, buffer and wire of the launch register.

==========================  ============  ============  ============
Interface                   Period (ns)   Outside (ns)  Inside (ns)
==========================  ============  ============  ============
Sample input                8.68          3.5           4.92
Data and estimate outputs   8.68          4.3           4.12
Register port, each way     20.0          9.0           10.74
Scan shift, each way        40.0          20.0          19.74
==========================  ============  ============  ============

A port register clocked away from the mean gains or loses that offset, which
section 10.5 bounds. The times at the pins at each corner are in the
integration notes, section 7.

11.3 Area
---------

The cell area from synthesis to the routed design of f72a1a6 is listed
below.

==============================  ======================  ===========
Stage                           Cells (um\ :sup:`2`)    Utilization
==============================  ======================  ===========
Synthesis at RTL freeze         1,130,106               52.57%
Routed and repaired             1,506,520               61.64%
==============================  ======================  ===========

The 376,414 um\ :sup:`2` added (33%) are the scan flops, the clock tree, the
buffers of repair and 642 antenna diodes. Filler takes the rest of the core.

11.4 Power
----------

The block's power budget is 25 mW for the workload at the typical corner
(1.20 V, 25 C), as the sign-off command's power check computes it from its
own simulation of the workload on the routed netlist with extracted
parasitics. Of that, the clock network (every buffer, inverter and clock
gate from a clock port to the clock pins) may take 7.5 mW. The SRAMs count
toward the total.

==================  ==========  ==============================================
Budget              Limit (mW)  Scope
==================  ==========  ==============================================
Block               25.0        every cell and SRAM, internal, switching and
                                leakage power
Clock network       7.5         the clock group of the power breakdown
==================  ==========  ==============================================

The breakdown by unit, group and clock gate is made by ``make
power-breakdown``, and ``runs/power.rst`` gives each release's figures.

12 Size and Outline
===================

The synthesized cells of each unit at ``LANES`` = 4 are listed below, from
``make synth`` on commit 21752d6 (Booth multipliers, Han-Carlson carry
trees). Cells are counted without the buffers that synthesis inserts, and
the area is that of the counted cells.

=====================  ========  ========  ===============
Unit                   Cells     Flops     Area (um2)
=====================  ========  ========  ===============
Pilot estimator        35,983    2,977     465,366
Delay tracking loop    11,149    1,163     153,017
Alamouti combiner      9,726     1,178     142,058
Sample buffer          6,786     1,619     124,283
Trellis detector       4,647     488       61,786
Interpolators (2)      6,728     748       94,871
Frame sequencer        1,837     541       38,001
Register port, file    1,809     345       29,302
Other                  508       123       9,228
Total                  79,173    9,182     1,117,914
=====================  ========  ========  ===============

Four lanes are the smallest setting the estimator allows, and the count
still exceeds the early estimate of 32,000 cells, because every lane needs
six full products of 17 x 8 or 16 x 9, and the combiner, loop and
interpolators hold multipliers of their own. The planned size is 64,000 cells, and
the count lies within the 1.5 times that the sign-off size check allows.

The outline follows from the synthesized area. The floorplan counts
1,130,106 um\ :sup:`2` of cells (synthesis buffers included) and the seven
SRAMs (1,050,717 um\ :sup:`2`) at 53% utilization, which asks for a core of
4,114,760 um\ :sup:`2`. The smallest outline at or above that, with the die
exactly 1.6:1 and the core 10 um inside it on whole rows and sites, is a die
of 2,602.4 x 1,626.5 um (4,232,804 um\ :sup:`2`) and a core of
2,582.4 x 1,606.5 um (4,148,626 um\ :sup:`2`), so the starting utilization
is 52.57%.
