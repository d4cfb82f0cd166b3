Plan
====

Lymington-DEMOD is a 16-channel QAM equalizer-demodulator slice for J.83
Annex A, B and C in ASAP7 at a 1.0 GHz core clock. Complex samples at four
samples per symbol enter on one AXI4-Stream input, are split by channel
between two identical lanes of eight channels each, and leave as 20-bit soft
symbols on one AXI4-Stream output to the FEC decoder. A 192-bit ADC bus
passes through on its own clock. Lane 1 sits on the supply ``VDD_L1``, which
the SoC can switch off.

The design has two levels. The lane is hardened once as ``demod_lane`` and
placed twice in the top ``demod``, as ``u_lane0`` on ``VDD`` and ``u_lane1``
on ``VDD_L1``. The top holds the hub: stream interfaces, input buffers,
control packet decoder, registers, output merge, clamps, lane 1 clock gate,
test access port and the pass-through.

Ports, registers and packets are specified in the interface chapter. This
chapter gives the function exactly enough for the bit-accurate reference
model (``model/``) and the RTL to agree symbol for symbol.

Notation
--------

All arithmetic is on two's-complement integers of unlimited width unless a
width is given.

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
   * - ``v >>> s``
     - arithmetic shift right, rounding toward minus infinity
   * - ``rnd(v, s)``
     - ``(v + 2**(s-1)) >>> s``, rounding half up; ``rnd(v, 0)`` is ``v``
   * - ``satN(v)``
     - ``v`` limited to ``[-2**(N-1), 2**(N-1)-1]``
   * - ``clamp(v, lo, hi)``
     - ``v`` limited to ``[lo, hi]``
   * - ``sgn(v)``
     - ``-1`` if ``v < 0``, else ``+1``
   * - ``rha(v)``
     - nearest integer, halves away from zero (used only to build tables)

A complex value ``v`` has rails ``v.i`` and ``v.q``. ``a (x) b`` is the
complex product ``(a.i*b.i - a.q*b.q, a.i*b.q + a.q*b.i)`` computed exactly.

Lane datapath
-------------

A lane serves eight channels, numbered 0 to 7 inside the lane. Every piece of
per-channel state is indexed by that number, so a change of channel costs
nothing. The front end is driven by samples and the back end by symbols, with
a four-entry symbol queue between them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - AGC
     - per-sample gain, driven by the averaged output power
   * - interpolator
     - 4-tap Lagrange polyphase interpolator, 16 phases, from 4 samples per
       symbol to 2, steered by the timing NCO
   * - matched filter
     - 17-tap root-raised-cosine at T/2, four roll-offs
   * - timing loop
     - Gardner detector and proportional-integral filter, per symbol
   * - symbol queue
     - four symbols, each a pair of T/2 matched-filter outputs
   * - equalizer stage
     - 24-tap T/2 feedforward filter, feedback partial sum over taps 2 to
       40, delayed sign-error update of every tap
   * - decision stage
     - derotator, first feedback tap, slicer, errors, carrier loop,
       adaptation state
   * - memories
     - five register files per lane, initialization sweep, March C- BIST

Front end
~~~~~~~~~

The front end takes the samples of each channel in arrival order. Every
formula below runs once per sample ``m`` of one channel, on that channel's
state. The result depends only on the order of that channel's samples, never
on the cycle in which a sample arrives.

**Configuration.** Each sample reads its channel's front word once, when the
front end takes it, and keeps that word while it waits. A sample whose
channel is disabled is discarded. A sample whose word carries an epoch
different from the one the front end holds for the channel first resets the
channel's front-end state to the start values below, takes the new epoch,
and is then processed. Such a restarting sample waits in P0 until no symbol
of its channel is in flight between the filter's token and the queue's pop
(a 3-bit count a channel), so that no item outlives more restarts than its
2-bit epoch can tell apart. Each restart that the front end takes marks the
channel for the back end.

**AGC.** With the sample ``x`` (12-bit rails), the gain ``g`` (14-bit
unsigned) and the power average ``p``:

::

   a.i  = sat12(rnd(x.i * g2, 10))        g2: the gain after sample m-2
   a.q  = sat12(rnd(x.q * g2, 10))
   p    = p + ((a.i**2 + a.q**2 - p) >>> 4)
   g    = clamp(g + rnd((agc_target << 8) - p, 8 + agc_shift), 1, 16383)

The gain applied to sample ``m`` is the one after the update of sample
``m - 2``. The two-sample delay gives the per-channel loop two sample times
(at least four cycles) to close.

**Interpolator.** The channel holds the three previous AGC outputs ``h1``
(newest), ``h2`` and ``h3``, and the NCO count ``c`` (unsigned, 1.0 is 1024):

::

   c = c - 1024
   if c < 1024:
       ph = c >> 6
       z  = sat12(rnd(L[ph][0]*h3 + L[ph][1]*h2 + L[ph][2]*h1 + L[ph][3]*a, 9))   per rail
       emit z as T/2 output j of the channel
       c  = c + step(j >> 1)
   h3, h2, h1 = h2, h1, a

Each sample emits at most one output, because ``step`` is at least 1.5
samples. Outputs alternate between the mid-symbol point (``j`` even) and the
symbol centre (``j`` odd); output pair ``2k, 2k+1`` is symbol ``k``.

The coefficient table is cubic Lagrange interpolation at ``mu = ph/16``:

::

   L[ph][0] = rha(512 * (-mu*(mu-1)*(mu-2)/6))
   L[ph][1] = rha(512 * ((mu+1)*(mu-1)*(mu-2)/2))
   L[ph][2] = rha(512 * (-(mu+1)*mu*(mu-2)/2))
   L[ph][3] = rha(512 * ((mu+1)*mu*(mu-1)/6))

``step(k)`` is 2048 for ``k < 2`` and otherwise the value that the timing
loop computed from symbol ``k - 2``. The front end holds a sample of a
channel whose next output needs a ``step`` that is not yet computed.

**Matched filter.** When symbol ``k`` is complete, with ``z[i]`` the
channel's T/2 outputs (zero before the channel's first):

::

   mf(i) = sat10(rnd(sum over n = 0..16 of R[r][n] * z[i - n], 11))   per rail, i = 2k and 2k + 1

``r`` is the roll-off field of the front word read with the sample that
emitted output ``2k + 1``. The coefficients are the root-raised-cosine
response at ``t = (n - 8)/2`` symbols, scaled to 512 at the centre:

::

   R[r][n] = rha(512 * h(beta_r, (n - 8)/2) / h(beta_r, 0))
   h(beta, 0) = 1 - beta + 4*beta/pi
   h(beta, t) = (sin(pi*t*(1 - beta)) + 4*beta*t*cos(pi*t*(1 + beta))) / (pi*t*(1 - (4*beta*t)**2))
   beta_r = 0.12, 0.13, 0.15, 0.18 for r = 0, 1, 2, 3

None of these roll-offs puts a tap on the singular point ``t = 1/(4 beta)``.

**Timing loop.** With ``mid = mf(2k)``, ``cen = mf(2k+1)`` and the channel's
previous centre ``prev`` and frequency term ``f``:

::

   e          = mid.i*(cen.i - prev.i) + mid.q*(cen.q - prev.q)
   f          = clamp(f - rnd(e, 16 + tim_ki), -256, 255)
   step(k+2)  = clamp(2048 + f - rnd(e, 12 + tim_kp), 1536, 2560)
   prev       = cen

The timing word is read with the sample that emitted output ``2k + 1``.
Symbol ``k`` then enters the symbol queue as ``(mid, cen)``.

**Front-end start values.** ``g`` and the gain after the sample before it
1024, ``p`` 0, ``h1 = h2 = h3 = 0``, ``c = 3072``, ``f = 0``, ``prev = 0``,
no outputs emitted, and a matched-filter history of zeros.

Front-end schedule
~~~~~~~~~~~~~~~~~~

The front end handles one sample at a time, in the order of the lane's input
FIFO. It takes the FIFO head and requests the channel's front word in the
same cycle, and the word is in the lane's input register three cycles later.
The sample is then decided in that cycle (stage P0): discarded, held, or
passed down the pipeline, and the next sample is taken in the same cycle.
Samples therefore enter P0 at most every third cycle, whatever their
channels, which gives at most 5.33 samples in 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Work
     - Channel state
   * - P0
     - enable and epoch check, NCO decision, phase, hold check
     - ``c``, output parity and the two pending steps read and written;
       epoch written; a restart writes every start value
   * - P1
     - ``x * g2`` on both rails; Lagrange coefficients of the phase
     - ``h1..h3`` read
   * - P2
     - ``a = sat12(rnd(., 10))``; products of ``h3`` and ``h2``
     - ``h1..h3`` written
   * - P3
     - ``a.i**2``, ``a.q**2``; products of ``h1`` and ``a``
     -
   * - P4
     - power sum and gain error; interpolator sum, round and saturation
     - ``p`` read and written
   * - P5
     - gain update and clamp; ``z`` registered
     - ``g`` and the gain before it written; ``mid`` written, or the
       symbol's pair passed to the matched filter

The gain ``g2`` is selected in P0. If the channel's previous sample is still
in P3 to P5, it has not yet written its gain, and the newest gain is ``g2``;
otherwise the gain before the newest is. Every other recurrence closes
within three cycles: ``c`` in P0, ``h`` between P2 and the next P1, ``p`` in
P4 and ``g`` in P5. With ``S = a.i**2 + a.q**2 + 15p``, P4 forms the new
average as ``S >> 4`` and ``(agc_target << 8) - p`` as
``(4096 agc_target + 15 - S) >>> 4``, with the rounding constant of the gain
update inside the same sum.

**Matched filter.** A sample that will emit output ``2k + 1`` places a token
for symbol ``k`` in a three-entry queue in P0, and its pair ``(z[2k],
z[2k+1])`` follows in P5. The filter runs one symbol in nine steps. Steps 0
to 7 read the channel's eight L0 words from the oldest, at address
``{chan, slot}``, and step 8 takes the new pair and writes it over the
oldest word. A word at age ``a`` (1 to 8) holds ``z[2k-2a]`` in bits 23:0
and ``z[2k-2a+1]`` in bits 47:24, each as ``{q, i}``, and the new pair is age
0. Each step multiplies one word by four coefficients on both rails (eight
multipliers) and adds into the two accumulators of ``mf(2k)`` and
``mf(2k+1)``. The low sample takes taps ``2a`` and ``2a + 1``, the high one
taps ``2a - 1`` and ``2a``, and a tap outside 0 to 16 is zero. The next
symbol can start in the step-8 cycle, so the filter takes a symbol every nine
cycles.

Each channel keeps its next slot and a valid bit for each of its eight
words. A restart clears both, and a word whose bit is clear reads as zero,
so a fresh channel needs no clearing pass over L0.

**Timing loop and queue.** Rounding, the Gardner products, the error with
both shifts, the frequency term and the step take one stage each. The step
of symbol ``k + 2`` is written into the channel's pending steps 20 cycles
after P0 of the sample that completed symbol ``k``, and symbol ``k`` enters
the four-entry queue in the same cycle. The filter starts a symbol only when
a queue entry is reserved for it, so the queue never overflows.

**Holds.** A sample is held in P0, and no new sample is taken, when it would
emit an output while its channel has no pending step, or emit output
``2k + 1`` while the token queue is full. The first case means that a
channel emits at most three outputs in the 20 cycles after a sample that
completes a symbol. At the shortest step (1.5 samples) that is about 13
cycles a symbol, still faster than the back end. The unit bench measures
the front end alone by emptying the queue at once.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Samples in 16 cycles
   * - One channel, bit-exact run
     - 4.74
   * - Three channels in bursts of 1 to 12
     - 4.84
   * - One channel, queue emptied every 16 cycles
     - 4.21 (one symbol every 16 cycles)

**Input FIFO.** A beat reaches the lane's port register three cycles after a
cycle with ``smp_ready`` high, so the lane counts the beats that its last
three ready cycles may still bring. ``smp_ready`` stays high while the
eight-entry FIFO holds room for all of them and one more.

**Restarts.** Items of an epoch that is no longer the channel's are stale.
A stale sample or symbol writes no channel state after the restart, and a
stale symbol is not queued. A restart in the same cycle as a late write
wins. A sample takes the epoch of the front word that it requests, so a
restart also covers the samples accepted before the write that the front
end takes after it. The first of them restarts the channel in P0 and is
processed from the start values, like a sample sent after the write. When
it follows a stale sample by five cycles, that sample is in P5 in the same
cycle, and its gain write is the late write that the restart overrides.

Back end
~~~~~~~~

The back end takes one symbol from the queue in each 16-cycle slot and
leaves the slot empty when the queue is empty. Each symbol passes the
equalizer stage in one slot and the decision stage in the next. The formulas
run once per symbol ``n`` of one channel.

**Configuration.** The equalizer stage reads the symbol's back word. A symbol
of a disabled channel, or one whose front-end epoch differs from the word's
epoch, is discarded. A symbol whose epoch equals the word's starts the
channel afresh from the start values when its epoch differs from the one the
back end holds, or when the front end has taken a restart of the channel
since the back end's last kept symbol. The mark catches a multiple of four
restarts between two symbols, which leaves the epoch as it was.
The decision stage discards a symbol whose epoch differs from the back end's
epoch for the channel at that time, without writing any state or producing a
symbol.

**Window.** The equalizer window ``X`` holds 24 T/2 samples, ``X[0]`` the
newest. Symbol ``n`` enters as ``X[0] = cen``, ``X[1] = mid``, and the window
of the previous symbol moves down by two. The two samples that leave, and the
two that left with the previous symbol, are kept as ``X[24]`` to ``X[27]``,
so that ``X[i + 4]`` is the window of symbol ``n - 2``.

**Constellation.** ``S`` levels per rail and the level unit ``U``:

.. list-table::
   :header-rows: 1

   * - Constellation
     - Code
     - ``S``
     - ``U``
     - Outer level
     - Largest magnitude
   * - 16-QAM
     - 0
     - 4
     - 64
     - 192
     - 272
   * - 32-QAM
     - 1
     - 6
     - 64
     - 320
     - 373
   * - 64-QAM
     - 2
     - 8
     - 32
     - 224
     - 317
   * - 128-QAM
     - 3
     - 12
     - 32
     - 352
     - 417
   * - 256-QAM
     - 4 to 7
     - 16
     - 16
     - 240
     - 339

``U`` is a power of two, chosen so that the largest magnitude of a
constellation point is at most about 75 % of the soft-symbol range of 512
(128-QAM reaches 81 %). Before the carrier loop has locked, the
constellation is rotated by the channel phase ``phi``, and a corner at the
outer level ``L`` has a rail of ``L * (cos phi + sin phi)``, which grows to
the corner's magnitude at 45 degrees. No rail of a rotated point can exceed
its magnitude, so the corner points reach the carrier detector and the
constant-modulus error unclipped at any phase, with room left for noise and
residual intersymbol interference.

A decision ``d`` is a pair of 4-bit level indices. Its value is
``A(d) = ((2*d.i - (S-1))*U, (2*d.q - (S-1))*U)``.

**Equalizer stage.** With feedforward taps ``w[0..23]`` and feedback taps
``b[1..40]``, 16-bit rails with 1.0 at 16384, and the decisions ``d(n-j)``
of the channel:

::

   y   = sat12(rnd(sum over i = 0..23 of w[i] (x) X[i], 14))       per rail
   fbp = sum over j = 2..40 of b[j] (x) A(d(n - j))                  exact

The taps used for ``y`` and ``fbp``, and ``b[1]`` passed on to the decision
stage, are the values before this symbol's update. The update uses the error
record of symbol ``n - 2`` (``s``: its four sign bits, see below), when that
record is valid:

::

   v = X[i + 4]
   w[i].i = sat16(w[i].i - rnd(s.ri*v.i + s.rq*v.q, mu_ffe))
   w[i].q = sat16(w[i].q - rnd(s.rq*v.i - s.ri*v.q, mu_ffe))

and, when the record was made in the decision-directed state:

::

   a = A(d(n - 2 - j))
   b[j].i = sat16(b[j].i + rnd(s.i*a.i + s.q*a.q, mu_dfe))
   b[j].q = sat16(b[j].q + rnd(s.q*a.i - s.i*a.q, mu_dfe))

**Decision stage.** With the carrier phase ``theta`` (16 bits, a full turn
is 65536) and ``b[1]`` and ``fbp`` from the equalizer stage:

::

   (co, si) = CS[theta >> 7]
   zr.i = rnd(y.i*co + y.q*si, 10)
   zr.q = rnd(y.q*co - y.i*si, 10)
   fb   = rnd(fbp + b[1] (x) A(d(n - 1)), 14)           per rail
   z    = sat10(zr - fb)                                per rail

``z`` is the soft symbol sent on the output stream. ``CS[k] = (rha(1024 *
cos(2 pi k/512)), rha(1024 * sin(2 pi k/512)))``.

The slicer takes, per rail, ``d = clamp((z + S*U) >>> log2(2U), 0, S-1)``.
32-QAM and 128-QAM leave out the corners of the square: where both indices
fall in a corner (32-QAM: both in {0, 5}; 128-QAM: both in {0, 1, 10, 11}),
the rail with the smaller ``|z|`` moves to the nearest inner index (32-QAM: 1
or 4; 128-QAM: 2 or 9); on a tie the Q rail moves.

Errors, with ``r = z.i**2 + z.q**2`` and ``A = A(d(n))``:

::

   edd  = z - A
   ecma = z if r > (cma_r2 << 4) else -z
   e    = edd in the decision-directed state, else ecma
   er.i = e.i*co - e.q*si                                rotated back to the
   er.q = e.q*co + e.i*si                                feedforward frame

The error record of symbol ``n`` is valid, notes whether the state was
decision-directed, and holds ``s.i = sgn(e.i)``, ``s.q = sgn(e.q)``, ``s.ri
= sgn(er.i)`` and ``s.rq = sgn(er.q)``.

Carrier loop. The phase detector compares ``z`` with the decision in the
decision-directed state. In the acquisition state it compares ``z`` with
the outer corner of its quadrant, ``C = (sgn(z.i), sgn(z.q)) * (S-1)*U``,
and only when ``r > (corner_thr << 4)``. The decision is not used there
because a rotated corner of a dense constellation leaves its decision
region within a few degrees.

::

   pe    = z.q*A.i - z.i*A.q                 decision-directed
   pe    = z.q*C.i - z.i*C.q                 acquisition and r > (corner_thr << 4)
   pe    = 0                                 otherwise

A square constellation (16-, 64- and 256-QAM) also measures its carrier
frequency in the acquisition state. A corner hit (acquisition and ``r >
(corner_thr << 4)``) has the position ``q = z.q*sgn(z.i) - z.i*sgn(z.q)``,
which grows with the hit's angle from the quadrant's diagonal. The channel
keeps the position ``q0`` of its last hit and the symbols ``g`` since then.
Only a square constellation's hits set ``q0`` and reset ``g`` to 1. Every
other symbol of the acquisition state counts ``g`` up to 9, and ``g`` is 9
outside acquisition. When a hit follows the last one within 8 symbols and
the position has moved by less than the outer corner ``(S-1)*U``, the move
is a frequency step:

::

   fstep = rnd(q - q0, 4)    hit, square, g <= 8 and |q - q0| < (S-1)*U
   fstep = 0                 otherwise

A larger move is a change of quadrant, and hits further apart than 8
symbols can alias at 2.6 degrees a symbol (50 kHz at 6.952 Mbaud). The
corners of the 32- and 128-QAM crosses are missing, so their hits lie off
the diagonal and these two take no frequency step.

The loop filter and the oscillator run on every symbol, whether or not a
detector was used:

::

   fc    = clamp(fc + rnd(pe, 10 + car_ki) + fstep, -32768, 32767)
   theta = (theta + fc + rnd(pe, 4 + car_kp)) mod 65536

In the blind state ``pe`` and ``fstep`` are zero, so ``fc`` keeps its value
and the phase turns by it. A carrier offset is held by an ``fc`` equal to
the offset in phase units per symbol (471 for 50 kHz at 6.952 Mbaud),
however few corner symbols arrive.

Adaptation state, after every symbol:

::

   avg   = avg + ((min(|edd.i| + |edd.q|, 4095) - avg) >>> 4)
   blind and count + 1 >= 64*(cma_len + 1):                        acquisition, count = 0
   acquisition and count + 1 >= 64*(acq_min + 1) and avg < lock_thr:  decision-directed, count = 0
   blind or acquisition otherwise:                                 count = min(count + 1, 16383)
   decision-directed and avg >= lock_thr:                          count = min(count + 1, 16383)
   decision-directed and avg < lock_thr:                           count = max(count - 1, 0)
   decision-directed and count >= 64*(acq_min + 1):                lock lost

In the decision-directed state ``count`` rises with each symbol whose
average fails the lock test and falls with each that passes. A channel
that locked while its constellation was still rotated, or while echoes
that only the feedback filter cancels kept many decisions wrong, has no
restoring force in the decision-directed phase detector and stays above
the lock threshold. Its count then reaches the limit, and the channel
starts again. The error record of the symbol ``n`` that loses lock is
marked. Symbol ``n + 1`` delivers its ``z``, computed from the state that
``n`` left as if the lock had held for one more symbol, but writes no
state. Only its record slot passes the marked record on, and
``CH_SYMBOLS`` does not count it. Symbol ``n + 2`` starts from the back-end
start values, except that ``fc`` keeps its value, so the next attempt
begins at the frequency already found.

Every gain, timing, tap and carrier update rounds with ``rnd``, while the
averages ``p`` and ``avg`` use a plain shift. A floor shift adds a steady
half LSB to each update, and the taps and integrators walk away on it: the
feedforward taps then drift by half an LSB a symbol and the timing term
``f`` runs into its limit within a few hundred symbols.

The carrier update of symbol ``n`` takes effect for symbol ``n + 1``, and the
decision ``d(n)`` serves ``b[1]`` of symbol ``n + 1``. This is the decision
loop. Only the decision-directed state adapts the feedback taps, so during
blind start and acquisition they stay at zero.

**Back-end start values.** ``w[12] = (16384, 0)``, every other tap zero, the
window ``X[0..27]`` zero, every decision ``(0, 0)``, no valid error record,
``theta = 0``, ``fc = 0`` (kept after a lost lock), blind state, ``count =
0``, ``avg = 4095``, ``q0 = 0``, ``g = 9``, and no symbols delivered. The
blind state lasts at least 64 symbols, so the feedback taps first move when
the decision ring holds only real decisions.

Slot schedule
~~~~~~~~~~~~~

The back end counts 16-cycle slots from the end of lane reset. A slot starts
in its cycle 0 if the symbol queue holds an entry then, and stays idle
otherwise. In cycle 0 the entry is popped and the channel's back word is
requested, and the word arrives in cycle 3. ``cfg_chan`` then holds that
channel until the next request, because the hub reloads the word every
cycle. The symbol therefore works with the word that the hub holds in cycles
1 to 16 of its slot. The equalizer stage of the symbol runs in cycles 0 to
19 of its slot and the decision stage in cycles 19 to 27, so both reach into
the following slot. Cycles below are counted from the start of the symbol's
own slot. Every slot uses each memory port in the same cycles, and the
tables show that no two slots use a port in the same cycle.

**Epochs.** The symbol is discarded, taken, or taken as the first of a fresh
channel in cycle 3, by the rules of the Back end section. A taken symbol
advances the channel's ring position and clears the channel's restart mark.
A fresh one also takes the word's epoch as the back-end epoch and writes the
start values of the channel's flip-flops at the end of cycle 3. The decision stage compares the symbol's
epoch with the back-end epoch in cycle 19, counting a new epoch that a fresh
start takes in the same cycle, and writes state and delivers the symbol only
when they are equal. The one symbol that this check discards is a symbol of
the old epoch whose channel the symbol in the following slot starts afresh
for a new epoch, because that slot's cycle 3 is cycle 19 of the old
symbol. The reference model runs both stages of a symbol before the next
symbol and delivers it, so a testbench must leave that soft symbol out of
the model's output.

**Error records.** The equalizer stage of symbol ``n`` uses the record of
``n - 2``. When the previous slot held symbol ``n - 1`` of the same channel,
its decision stage stores that record only in cycle 27, which is cycle 11 of
this slot, and the newest stored record is that of ``n - 2``. Otherwise the
older of the two stored records is. The choice is made in cycle 3. The
adaptation count is held in 14 bits and stops at 16383. The state changes
compare the count after its increment and before that limit, so they happen
exactly as specified, and ``CH_STATE`` shows the held value.

**Lost lock.** The record has a seventh bit that marks a loss of lock. In
cycle 3 the symbol is taken as the first of a fresh channel when the record
chosen for it (that of ``n - 2``) is marked, as for a new epoch, except that
``fc`` keeps its value. The decision stage of symbol ``n + 1`` reads the
newest record in cycle 19, before a fresh start in the following slot can
clear it, and finds the mark. In the same cycle it takes the carrier lookup
and the first feedback tap from the state that ``n`` left, because a fresh
start of ``n + 2`` writes the start values at the end of its own cycle 3,
which is cycle 19 of ``n + 1``. These registers are read from cycle 21 on
and loaded again in cycle 35, so no other symbol sees a change. In cycle 27
``n + 1`` (``retire`` in the RTL) raises the symbol valid but writes no
channel state, and only shifts a cleared record in, so that a later symbol
``n + 2`` still finds the marked record as the older one. ``CH_SYMBOLS``
does not count it, because the symbol counters share each channel's state
clock gate. The start after the lost lock needs no idle slot. The corner
position ``q0`` and the gap ``g`` are channel flip-flops, read in cycle 25
and written in cycle 27.

Each channel's lost-lock flag is a plain flop on ``core_clk``. The record's
lost-lock mark of a commit settles about 1,060 ps into cycle 27 at SS, too
late to reach the eight flags, so one register (``lost_pending``) takes it,
and the flag of the channel in ``chan`` is set a cycle later. The status
read returns the flag or the pending mark of its channel, so it sees
a lost lock from the cycle after the count update, as the count itself. A
``CH_STATE`` read of the channel clears the flag, and so does a fresh start
for a new epoch; a clear wins over the pending mark, which the read has
already returned.

Word map
^^^^^^^^

Each 16-bit or 10-bit complex value is stored with its I rail in the lower
half. Words of a channel ``c`` that are not listed hold zeros from the
initialization sweep and are never used.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Macro
     - Word
     - Content
   * - T0
     - ``16c + k``, k = 0 to 11
     - ``w[2k]`` in bits 31:0, ``w[2k+1]`` in bits 63:32
   * - T1
     - ``16c + j``, j = 0 to 9
     - ``b[4j+1]`` in bits 31:0, ``b[4j+2]`` in bits 63:32
   * - T1
     - ``16c + 10 + m``, m = 0 to 2
     - ring group ``2m``
   * - T2
     - ``16c + j``, j = 0 to 9
     - ``b[4j+3]`` in bits 31:0, ``b[4j+4]`` in bits 63:32
   * - T2
     - ``16c + 10 + m``, m = 0 to 2
     - ring group ``2m + 1``
   * - L1
     - ``8c + k``, k = 0 to 7
     - ``X[3k]``, ``X[3k+1]`` and ``X[3k+2]`` of the last symbol in bits
       19:0, 39:20 and 59:40, and zeros in bits 63:60

Decision ``d(k)`` of the channel's symbol ``k``, counted from its fresh
start, sits at ring position ``p = k mod 48``, in group ``p >> 3`` and bits
``8(p mod 8) + 7`` to ``8(p mod 8)`` of that group's word, as ``{d.q,
d.i}``. T1 thus holds the 24 decisions of the even groups and T2 those of
the odd groups, so the two groups that are read together are always in
different macros. The window moves in memory: every slot reads all eight
L1 words and writes each of them back with the samples moved down by two.

Memory accesses
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Macro
     - Reads, cycle (word)
     - Writes, cycle (word)
   * - T0
     - ``5 + k`` (k), 12 a slot
     - ``7 + k`` (k), 12 a slot
   * - L1
     - 3, 4, 6, 7, 9, 10, 12, 13 (0 to 7), 8 a slot
     - 5, 6, 8, 9, 11, 12, 14, 15 (0 to 7), 8 a slot
   * - T1, T2
     - taps in 5 to 8, 10 to 13, 15, 16 (0 to 9), ring groups in 3, 4, 9,
       14, 14 a slot
     - taps in 7 to 10, 12 to 15, 17, 18 (0 to 9), the decision of the
       previous slot's symbol in cycle 11 in one of the two, and the ring of
       a fresh channel in 5, 6, 16 (10 to 12), 10 or 11 a slot (13 or 14 if
       fresh)

Every word is read before it is written in the same slot, and the next
slot's read of a word comes after this slot's write. Reads of T1 and T2 in
cycle 16 and writes in cycles 16 to 18 fall in cycles 0 to 2 of the next
slot, where that slot does not use the port.

The ring is read as four pairs of groups. With ``g`` the group of
``d(n - 1)``, the pair read in cycle 3, 4, 9 or 14 holds groups ``g - 2i``
and ``g - 2i - 1`` (mod 6) for i = 0 to 3. The decisions pass through a
buffer of 16 that moves by four each tap cycle, and taps ``4j+1`` to
``4j+4`` take ``d(n - 4j - 1)`` to ``d(n - 4j - 4)`` for the sum and
``d(n - 4j - 3)`` to ``d(n - 4j - 6)`` for the update at an offset fixed
for the slot. The read of the T1 and T2 tap words stops in cycles 9 and 14
for these ring reads.

Equalizer stage
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - 0
     - pop the entry, request the back word
   * - 3
     - discard, take or start afresh; first L1 and ring reads
   * - ``4 + p``
     - samples ``X[2p]``, ``X[2p+1]`` formed from the L1 words (p = 0 to
       13, ``X[0..1]`` from the entry and ``X[26..27]`` from flip-flops)
   * - ``6 + k``
     - feedforward steps of word ``k`` from ``X[2k+4]``, ``X[2k+5]``
   * - ``7 + k``
     - word ``k`` of T0 updated and written, its products with ``X[2k]``,
       ``X[2k+1]`` formed
   * - ``8 + k``
     - products of word ``k`` added to the feedforward sum
   * - 17
     - ``X[24..25]`` stored as the next symbol's ``X[26..27]``
   * - ``r + 1``
     - feedback levels and steps of the T1 and T2 words read in cycle ``r``
   * - ``r + 2``
     - those words updated and written, their products formed
   * - ``r + 3``
     - products added to the feedback sum
   * - 19
     - last addition to both sums

Decision loop
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - 19
     - ``(co, si)`` from ``theta``; ``b[1] (x) (A(d(n-1)) / U)``; epoch
       check; lost-lock mark of the newest record
   * - 20
     - ``y`` rounded and saturated
   * - 21
     - four products of ``y`` and ``(co, si)``; ``fb``
   * - 22
     - ``zr``
   * - 23
     - ``z``
   * - 24
     - slicer, ``r``
   * - 25
     - ``A(d(n))``, ``edd``, ``e``, ``pe`` (its reference chosen and its
       gate applied), corner hit, ``q`` and ``fstep``
   * - 26
     - ``fc``, ``rnd(pe, 4 + car_kp)``, ``avg``; four products of ``e`` and
       ``(co, si)``
   * - 27
     - ``theta``, state and count, error record; channel state written,
       soft symbol delivered, ``d(n)`` written to the ring

The loop closes at the end of cycle 27. The next symbol of the channel reads
``theta`` and ``d(n)`` in its cycle 19, at the earliest cycle 35 of this
symbol's slot, which leaves seven spare cycles. The records are read in cycle
3 and written in cycle 27 (11 in the next slot), and a fresh start writes in
cycle 3, so these never meet.

Memories
--------

Each lane has five ASAP7 register files, each behind a wrapper that holds
its BIST multiplexer and gates each port's clock with its enable. A word is
never read and written in the same cycle, and a write-back lands before the
next slot reads that word. Between two writes of an equalizer-window word,
that word is read, except for the writes of the initialization sweep.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
     - Words a channel
   * - ``u_ffe_taps`` (T0)
     - fakeregfile_128x64
     - feedforward taps, two a word
     - 12 of 16
   * - ``u_dfe_taps_a`` (T1)
     - fakeregfile_128x64
     - feedback taps 4j+1 and 4j+2, and the even groups of the decision
       ring (24 decisions)
     - 13 of 16
   * - ``u_dfe_taps_b`` (T2)
     - fakeregfile_128x64
     - feedback taps 4j+3 and 4j+4, and the odd groups of the decision
       ring (24 decisions)
     - 13 of 16
   * - ``u_mf_line`` (L0)
     - fakeregfile_64x64
     - matched-filter history, 16 T/2 samples of 24 bits, two a word
     - 8 of 8
   * - ``u_eq_line`` (L1)
     - fakeregfile_64x64
     - equalizer window, 24 T/2 samples of 20 bits, three a word
     - 8 of 8

The newest decision, the interpolator history, ``X[24..27]``, the last two
error records and all loop state are flip-flops.

No memory word is trusted after reset, power-up or BIST. Out of lane reset,
and after every BIST run, an initialization sweep of 128 cycles writes every
word of all five macros with the start values. While it runs the lane is not
running. A channel that starts afresh uses the start values in place of the
read data in its first slot and writes them back.

Every macro sits in ``demod_sram_1r1w`` as ``u_macro`` (under the generate
block ``g_macro``). The wrapper selects the BIST engine's pins while BIST
runs, gates ``rclk`` with the read enable and ``wclk`` with the write enable
through ``demod_clock_gate`` (transparent in test mode). BIST writes whole
words.

The RTL holds no assertions on these rules, because its state is random
until reset has acted and an assertion would fire from the start state. The
unit benches bind checkers instead. A checker starts once the reset input of
its module has been seen low and then released, and stops the run at the
first violation.

.. list-table::
   :header-rows: 1

   * - Checker
     - Bound to
     - Rules
   * - ``demod_sram_rules``
     - ``demod_sram_1r1w``
     - no word read and written in one cycle, BIST included
   * - ``demod_back_end_rules``
     - ``demod_back_end``
     - no equalizer-window word written twice without a read between, bits
       63:60 zero in every window word that a running channel reads, no
       decision ring write in a cycle of a feedback tap write, no slot
       started or running during the sweep, no fresh start in the cycle the
       decision stage commits
   * - ``demod_fifo_rules``
     - ``demod_fifo``
     - no push into a full queue without a pop, no pop from an empty one
   * - ``demod_regs_rules``
     - ``demod_regs``
     - no register write above address 0x1FF, no channel write with address
       bit 3 set

The back-end bench binds the first two checkers, the front-end bench the
wrapper and queue checkers, and the lane BIST and lane smoke benches all but
the register checker. The script of ``tests/unit/top`` runs every run of
the top-level testbench with all four bound, from random start states.

**Lane control.** The lane registers its reset port, and the datapath reset
follows it one cycle later. After lane reset the datapath leaves reset
together with the 128-cycle sweep (``init_addr`` 0 to 127, T0 to T2 use all
of it and L0 and L1 the first 64), and ``run`` rises after the last sweep
cycle. A ``bist_start`` pulse is taken at any time outside lane reset, even
during the sweep. It stops ``run`` and holds the datapath in reset while the
engine runs, and when the engine finishes the sweep runs again, so every
channel starts afresh. Pulses that arrive while BIST runs are ignored, and so
are pulses during lane reset, because the BIST state resets with the lane.
A lane held in reset by its ``LANE_CTRL`` bit is therefore powered and
clocked but ignores the start, and ``MBIST_STATUS`` reads 0 for it.

**BIST.** The engine runs March C- on all five macros at once, with solid
backgrounds: up w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
up r0. The read of an element runs one address ahead of its write, so an
element of reads and writes takes 129 cycles, and the 64-word macros take
part only for addresses below 64. Read data is compared in two register
stages, one byte reduction after the macro and the fail bit after that.
``bist_busy`` stays high for 776 cycles, and ``bist_done`` and ``bist_fail``
change together with its fall. Both clear at the next start and at lane reset.
``lane_run`` rises 131 cycles after ``rst_n`` rises at the lane port, and
after a BIST run 129 cycles after ``bist_busy`` falls.

Clock gating
------------

Every bank of flops that is written less often than every cycle takes its
clock from its own gate, an instance of ``demod_clock_gate`` named
``u_<bank>_gate``. A gate drives at least 8 flops. Pipeline registers that
load every cycle are clocked directly. A per-channel array has one gate per
channel and bank, opened by that channel's write.

The enable of a gate is the bank's write condition, ORed with the module's
synchronous reset where the bank has reset values. Every bank therefore
loads its reset values in every reset cycle, lane 1's power-up reset
included. The reset stays in the bank's D logic, and D holds the next value
without the write condition, so the bank takes exactly the value it took
with a free-running clock. The enable is combinational and is decided in
the cycle of the write, for example ``phase[3] && keep`` with ``keep`` from
the back word of that cycle. Its path is timed to the gate's own clock
arrival. In test mode every gate is transparent, so scan shift clocks every
flop.

In the table, "restart of c" is a restart of channel ``c`` in that module
(``start && restart`` in P0, or the module's ``restart`` for ``restart_chan
= c``), and a write "of c" carries the channel's current epoch where the
module checks it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 8 30

   * - Module
     - Bank
     - Flops
     - Gates
     - Enable
   * - ``demod_front_end``
     - waiting sample and its channel
     - 27
     - 1
     - ``sample_take``
   * - ``demod_front_end``
     - ``epoch``, NCO count and output parity of c
     - 8 x 15
     - 8
     - ``advance`` and ``chan = c``
   * - ``demod_front_end``
     - two pending steps and their count of c
     - 8 x 26
     - 8
     - ``advance`` for c with a restart or a centre output, or
       ``step_push`` for c
   * - ``demod_agc``
     - ``p`` of c
     - 8 x 24
     - 8
     - P4 write of c, or restart of c
   * - ``demod_agc``
     - ``g`` and the gain before it, of c
     - 8 x 28
     - 8
     - P5 write of c, or restart of c
   * - ``demod_interpolator``
     - ``h1..h3`` of c
     - 8 x 72
     - 8
     - P2 write of c, or restart of c
   * - ``demod_interpolator``
     - ``mid`` of c
     - 8 x 24
     - 8
     - mid-symbol output of c in P5
   * - ``demod_matched_filter``
     - token queue entry
     - 3 x 15
     - 3
     - ``token_push`` to that entry
   * - ``demod_matched_filter``
     - pair register entry
     - 3 x 48
     - 3
     - ``pair_push`` to that entry
   * - ``demod_matched_filter``
     - engine's symbol fields
     - 18
     - 1
     - ``start``
   * - ``demod_matched_filter``
     - next slot and valid bits of c
     - 8 x 11
     - 8
     - step-8 write of c, or restart of c
   * - ``demod_matched_filter``
     - four accumulators
     - 104
     - 1
     - ``valid_3``
   * - ``demod_timing_loop``
     - ``prev`` of c
     - 8 x 20
     - 8
     - stage 1 write of c, or restart of c
   * - ``demod_timing_loop``
     - ``f`` of c
     - 8 x 9
     - 8
     - stage 3 write of c, or restart of c
   * - ``demod_back_end``
     - queue entry fields
     - 42
     - 1
     - ``start`` (cycle 0)
   * - ``demod_back_end``
     - back-end epoch and ring position of c
     - 8 x 8
     - 8
     - ``phase[3] && keep`` and ``entry_chan = c``
   * - ``demod_back_end``
     - slot context and chosen record
     - 18
     - 1
     - ``phase[3]``
   * - ``demod_feedforward_filter``
     - L1 word and its held half
     - 100
     - 1
     - ``line_capture``
   * - ``demod_feedforward_filter``
     - ``X[26..27]`` of c
     - 8 x 40
     - 8
     - ``phase[17]`` and ``slot_chan = c``
   * - ``demod_feedforward_filter``
     - feedforward sums
     - 64
     - 1
     - ``product_valid``
   * - ``demod_feedback_filter``
     - decision buffer
     - 128
     - 1
     - ``phase[4]`` or ``group_valid``
   * - ``demod_feedback_filter``
     - staged ring words
     - 128
     - 1
     - ``phase[5]``, ``phase[10]`` or ``phase[15]``
   * - ``demod_feedback_filter``
     - tap words, levels and steps
     - 304
     - 1
     - ``group_valid``
   * - ``demod_feedback_filter``
     - ``b[1]``
     - 32
     - 1
     - ``tap_valid`` and ``tap_group = 0``
   * - ``demod_feedback_filter``
     - feedback sums
     - 58
     - 1
     - ``product_valid``
   * - ``demod_decision_stage``
     - ``theta``, ``fc``, state, count, ``avg``, ``d(n)``, symbol count,
       ``q0`` and ``g`` of c
     - 8 x 99
     - 8
     - restart of c, or ``commit`` of c without a restart
   * - ``demod_decision_stage``
     - two error records of c
     - 8 x 14
     - 8
     - restart of c, or ``commit`` or ``retire`` of c without a restart
   * - ``demod_decision_stage``
     - symbol context and word fields
     - 74
     - 1
     - ``capture`` (cycle 18)
   * - ``demod_decision_stage``
     - cycle 19 registers
     - 71
     - 1
     - ``phase[19]``
   * - ``demod_decision_stage``
     - rotator operands
     - 24
     - 1
     - ``phase[20]`` or ``phase[25]``
   * - ``demod_decision_stage``
     - rotator products
     - 96
     - 1
     - ``phase[21]`` or ``phase[26]``
   * - ``demod_decision_stage``
     - ``fb``, ``zr``, ``z``, decision and ``r``
     - 46, 30, 20, 28
     - 4
     - ``phase[21]`` to ``phase[24]``, one each
   * - ``demod_decision_stage``
     - detector and loop filter registers
     - 58, 32
     - 2
     - ``phase[25]``, ``phase[26]``
   * - ``demod_mbist``
     - sequencer, check stages, ``done`` and ``fail``
     - 36
     - 1
     - ``start``, ``stepping`` or a running drain
   * - ``demod_lane``
     - ``sts_data``
     - 20
     - 1
     - ``sts_req_q``
   * - ``demod_fifo``
     - input FIFO and symbol queue entries
     - 8 x 27, 4 x 45
     - 12
     - push to that entry

The banks with reset values open their gates on the module's reset too:
every per-channel bank, the back end's epoch and ring position, the BIST
engine and the status word. The stage registers, sums, FIFO, token and pair
entries hold no reset values, and their gates open on a write only.

The lane has 146 gates on 5,263 of its 7,742 flops, 104 of them on the 3,120
flops of per-channel state. The five memory wrappers add 10 gates on the
macro ports. In the decision stage a restart has priority over a commit or
retire in the same cycle, even one of another channel, so the commit terms of
its channel enables are held off while a restart is present.

The flops left on the free-running clock are pipeline registers, the lane's
port registers (``cfg_fe_data`` and ``cfg_be_data`` included, which follow
the hub's word every cycle) and banks under 8 flops. The BIST compare stage
``mismatch_2`` loads the macros' read data every cycle and is not gated.

Size
----

The number of complex tap multipliers, ``TAP_MULTS`` in the back end, is
6, the fewest the plan allows: two feedforward and four feedback, one for
each tap the three tap macros deliver in a cycle. A seventh or eighth
multiplier would only be taken if synthesis landed well below the planned
size, and it landed well above it, so the sizing parameter stays at its
minimum.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned, synthesis
     - Synthesis
     - Placed
   * - ``demod_lane``
     - 21,000 cells, 2,900 flops
     - 40,326 cells, 7,742 flops
     - 44,502
   * - ``demod`` own logic
     - 7,000 cells, 3,400 flops
     - 11,113 cells, 5,355 flops
     - 14,288
   * - Whole slice
     - 60,000 as placed
     -
     - 91,580 cells in sign-off's count, and ten macros

The lane holds 3,120 flops of per-channel state (interpolator history,
loop states, the window tail, error records and counters of eight
channels) and about 3,600 pipeline registers that the 1 GHz clock needs at
the slow corner. The placed count includes 1,226 hold buffers, 146 clock
gates and 240 port buffers in each lane. The figures come from the
synthesis reports and the release 1.2 sign-off (runs/clean_signoff_12.rst).
Both levels stay within the size check (1.5 times the limits' cells: 63,000
for the lane and 21,000 for the hub).

Clocks, resets and modes
------------------------

``core_clk`` runs at 1.0 GHz and clocks everything except the pass-through.
``adc_clk`` runs at 337.5 MHz (2.962 ns in the constraints), is asynchronous
to ``core_clk`` and clocks only the two pass-through stages and their valid
bit. No signal crosses between the two clocks. The test access port samples
``tck``, ``tms``, ``tdi`` and ``trst_n`` through two-flop synchronizers in the
``core_clk`` domain, so it adds no clock.

Each reset input passes a two-flop synchronizer without asynchronous clear in
its own domain. Functional flops reset synchronously, because no ASAP7 scan
flop has an asynchronous reset, and the ready and valid outputs are gated by
the registered synchronized reset, so they change only at clock edges. A
reset of one domain leaves the other running.

Each lane has a reset bit in ``LANE_CTRL`` and reports whether it runs. A lane
is not running while its reset bit is set, while it initializes its memories,
while BIST runs, while its clamp is on or while its clock is off. The hub then
accepts that lane's beats and drops them with a count, so the shared input
never stalls behind it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``core_clk`` 1.0 ns, ``adc_clk`` 2.962 ns
     - ``scan_en`` 0, ``test_mode`` 0; the clamp enable stays live
   * - ``func_l1off``
     - as ``func``
     - as ``func``, with the clamps on and lane 1's clock gate off
   * - ``shift``
     - both clocks 10 ns
     - ``scan_en`` 1, ``test_mode`` 1

Test
----

Scan uses mux-D flops. Chains stay within one power domain and one clock and
hold at most 500 flops: 16 in each lane, ten in the hub's ``core_clk`` logic
and one on ``adc_clk``, 43 at the top. Clock gates are ASAP7 ICG cells behind
the clock gate wrapper, transparent in test mode. Each lane has a March C-
engine for its five macros, started and read through the test access port.

Lane port budgets
-----------------

Every lane port is registered on both sides of the boundary, so a boundary
path runs in one ``core_clk`` cycle from a register through the lane pin to
a register: lane register, lane pin, hub wiring (and the clamp for lane 1's
outputs), hub register for outputs, and the reverse for inputs. Of the
1000 ps period, 30 ps go to setup uncertainty. The lane keeps 300 ps of the
remaining 970 ps and the hub side gets 670 ps. The lane's constraints
therefore set an input and output delay of 670 ps on every port but
``core_clk``, counted from the mean clock arrival at the lane's registers.
The minimum delays are 0 in both directions, so the lane meets hold at its
own inputs. The shift mode keeps the same delays at its 10 ns period.

The delays below are those of the SS Liberty for single ASAP7 cells
(``DFFHQNx1``, ``BUFx4``, ``AND2x2``) with loads of about 2.5 fF.

.. list-table::
   :header-rows: 1

   * - Part of the path (ps)
     - Lane side
     - Hub side
   * - Register clock to output
     - 72
     - 72
   * - Buffers and wiring to or from the pin
     - 80
     - 120
   * - Clamp (lane 1 outputs only)
     -
     - 40
   * - Setup
     - 30
     - 30
   * - Budget
     - 300
     - 670
   * - Spare
     - 148
     - 408

A lane path uses either the clock-to-output or the setup time, so the lane's
spare is counted for the longer of the two (an output, 152 ps). It covers
port registers away from the mean arrival and hold buffers at the inputs.
The hub's spare covers the offset between the clock arrival at the hub's
registers and at the lane's, because lane 1's clock passes the top's clock
gate and each lane's tree is balanced against the top's only as a whole.

Hub
---

The hub is the logic of ``demod`` outside the two lanes. It runs on
``core_clk``, apart from the pass-through, and sits on ``VDD``.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Instance
     - Module
     - Function
   * - ``u_sync_rst``, ``u_sync_adc_rst``, ``u_sync_trst``,
       ``u_sync_tck``, ``u_sync_tms``, ``u_sync_tdi``
     - ``demod_sync``
     - two-flop synchronizers, no reset
   * - ``u_input_hub``
     - ``demod_input_hub``
     - input stage, routing by ``s_axis_tid``, lane input buffers and
       sample ports
   * - ``u_packet_decoder``
     - ``demod_packet_decoder``
     - control packets
   * - ``u_regs``
     - ``demod_regs``
     - global and channel registers, counters, lane control, configuration
       words for the lanes
   * - ``u_status``
     - ``demod_status``
     - reads, lane status requests, status holding register
   * - ``u_output_merge``
     - ``demod_output_merge``
     - symbol holding registers, merge and output buffer
   * - ``u_tap``
     - ``demod_tap``
     - test access port
   * - ``u_lane1_clock_gate``
     - ``demod_clock_gate``
     - lane 1 clock
   * - ``u_lane1_clamp``
     - ``demod_clamp``
     - clamps on lane 1's outputs
   * - ``u_adc_west``, ``u_adc_east``
     - ``demod_adc_stage``
     - pass-through stages

Input stage
~~~~~~~~~~~

A beat taken from ``s_axis`` enters a stage of two registers, the head and
a spare. ``s_axis_tready`` is a flop that is high while the spare is empty,
so no path runs from ``s_axis_tvalid`` or the beat to ``s_axis_tready``.
Each cycle the head beat is routed:

- a sample beat for a running lane is pushed into that lane's buffer, or
  waits while the buffer is full;
- a sample beat for a lane that is not running is dropped and counted;
- a control beat goes to the packet decoder, which takes it at once unless
  it is a read and the status holding register is occupied, or it is the
  data beat of a write and a lane status read waits for its answer (the
  four cycles of ``u_status``'s request pipeline), so that no write can clamp,
  stop or reset a lane before the answer to an earlier read is held.

A waiting head beat lets one more beat into the spare before
``s_axis_tready`` falls, so the hub holds up to 34 beats of one lane when
the stream stalls. Each lane buffer is 32 beats of 27 bits (the sample and
``s_axis_tid[2:0]``). The sample port registers ``smp_ready`` and drives
``smp_valid``, ``smp_data`` and ``smp_chan`` from registers, loading one beat
in every cycle in which the registered ``smp_ready`` is high. The lane's
allowance of two beats in flight covers the two cycles from its
``smp_ready`` register to this load.

A lane is running when ``lane_running`` in ``u_regs`` is set. It is the
registered ``lane_run`` of the lane ANDed with ``!l0_rst`` for lane 0, and
with ``!l1_rst & !l1_iso & l1_clk_en`` for lane 1, so a beat or read that
follows a write of ``LANE_CTRL`` sees the new state. While it is low the
lane's buffer is held empty and its sample port is idle.

Registers and reads
~~~~~~~~~~~~~~~~~~~

A write takes effect at the end of the cycle in which the decoder takes its
data beat. The decoder checks the address with the first beat and counts a
write to a read-only or unused address as a bad packet when its data beat
arrives. Drop and bad packet events are counted one cycle after their beat,
and a clearing write discards the event of the beat before it, so these
counters follow the order of the stream. ``OVERFLOW`` keeps a symbol dropped
in the cycle of its clearing write.

``u_status`` takes one read at a time and is busy from the read beat until
the second status beat has entered the output buffer. The read address is
decoded into one-hot selects as the decoder takes the read beat, and the
holding register is loaded one cycle later through an AND-OR tree over every
register bit. A read of a lane's status register sets that lane's
``sts_req`` as the decoder takes it, and the holding register takes the
registered answer four cycles later. ``sts_chan`` and ``sts_field`` are
shared by both lanes.

The configuration words are loaded every cycle into one front and one back
response register for each lane, selected by the lane's ``cfg_fe_chan`` and
``cfg_be_chan`` through a one-hot AND-OR selection. This selection stands
between the lane pin (and lane 1's clamp) and the response register, because
the word must reach the lane's input register two cycles after its request
register. It is the longest hub-side boundary path. ``cfg_be_req`` is not
used by the hub and is left open.

Each channel's ``epoch`` advances with a restart request only while the
lane holds it, which the hub tracks in one flag a channel. The flag is
cleared when the epoch advances, and set by a ``cfg_fe_req`` for the channel
whose word carries ``enable``, because the front end keeps that word and
takes its epoch. While the lane's reset or BIST flag is set the lane holds
epoch 0, so the flag is then set exactly when the epoch is 0. A request
while the flag is clear joins the restart that the lane has not yet taken.
A request and a ``cfg_fe_req`` in the same cycle clear the flag, because
that word was loaded before the epoch advanced.

Output merge
~~~~~~~~~~~~

Each lane's ``sym_`` outputs are registered and then held in the lane's
holding register until the merge takes them. The output buffer is a FIFO of
30 beats followed by two output registers, 32 beats in all. The FIFO is read
into the output registers whenever the second of them is empty, so
``m_axis_tready`` only steers those two registers. With
``m_axis_tready`` low, 34 symbols are kept (32 in the buffer and one in each
holding register) before symbols are counted in ``OVERFLOW``. A status
packet's two beats enter the buffer in consecutive cycles, because the
status beat has priority whenever the buffer has room.

A stopped lane 1 clock freezes the lane's output register, so a symbol in it
would be taken again every cycle. Lane 1's symbols are therefore taken only
while ``l1_clk_en``, delayed by two cycles, is set. The delay matches the
clock gate and the symbol input register, so no symbol is lost or repeated
when the clock stops or starts.

Lane 1 power control
~~~~~~~~~~~~~~~~~~~~

The clamp enable is ``lane1_clamp_en = (!l1_iso_bit & l1_reset_done) |
test_mode``. ``l1_iso_bit``, ``l1_clk_en``, ``l0_rst`` and ``l1_rst`` are
the flops of ``LANE_CTRL`` in ``u_regs``. ``l1_reset_done`` ends the hub's
reset hold. It is cleared while ``l1_clk_en`` is clear or the core is in
reset, and set once the clock has run seven cycles. ``l1_iso`` is
``l1_iso_bit | !l1_reset_done``, which the input stage and the test access
port use. The clamps are the cells ``u_lane1_clamp/g_bit[*].u_and``
(``AND2x2_ASAP7_75t_R``), one for each of these 81 lane 1 outputs, which
are the only lane 1 signals that reach always-on logic: ``smp_ready``,
``sym_valid``, ``sym_data``, ``sym_chan``, ``cfg_fe_req``, ``cfg_fe_chan``, ``cfg_be_chan``,
``sts_data``, ``lane_run``, ``lane_init``, ``bist_busy``, ``bist_done``,
``bist_fail`` and ``scan_out``. The clock gate's enable is the ``l1_clk_en``
flop. Each lane's ``rst_n`` is a flop of ``lane_rst_n`` in ``u_regs``, low
while the core is in reset. Otherwise it is ``!l0_rst`` for lane 0 and
``!l1_rst & l1_reset_done`` for lane 1, one cycle late, so lane 1 stays in
reset for the seven cycles of the hold.

Test access port
~~~~~~~~~~~~~~~~

``tck``, ``tms`` and ``tdi`` pass through synchronizers of equal length, and
a third flop on ``tck`` gives its edges. The controller moves on a rising
edge, captures and shifts in its Capture and Shift states, and updates the
instruction register and ``bist_start`` on the falling edge in Update-IR and
Update-DR. ``tdo`` is a flop loaded on each falling edge, three ``core_clk``
edges after the edge itself at most. The ``bist_start`` pulse for lane 1 is
suppressed unless ``l1_iso`` is 0 and ``l1_clk_en`` is 1. ``bist_done`` and
``bist_fail`` are registered before capture. The port is reset by
``trst_n`` and by ``rst_n``, and the rule for the first usable ``tck`` edge
holds after either.

Resets
~~~~~~

The synchronizer output ``core_rst_sync_n`` falls after the second edge that
samples ``rst_n`` low. ``s_axis_tready`` and ``m_axis_tvalid`` are ANDed with
it, so they fall at that edge, and the logic resets at the next one. On
release the logic leaves reset at the third edge that samples ``rst_n``
high, ``s_axis_tready`` rises after it, and the fourth edge takes the first
beat. The pass-through stages reset their valid flops from
``adc_rst_sync_n`` in the same way, and ``adc_out_valid`` is ANDed with it.
Their data flops have no reset and load every cycle.

Gated banks
~~~~~~~~~~~

Every bank of hub flops on ``core_clk`` that is loaded less often than every
cycle is clocked through a gate of its own, an instance of
``demod_clock_gate`` named ``u_<bank>_gate``. A gate drives one bank of at
least 8 flops. Its enable is the bank's load condition, ORed with
``!rst_n`` where the bank has a synchronous reset, so the bank still takes
its reset value. The reset stays in the D logic, and every register takes
the same value in every cycle as it would on the free-running clock. The
enables are decided in the cycle of the load and are not registered.

.. list-table::
   :header-rows: 1
   :widths: 20 32 8 8 32

   * - Module
     - Bank
     - Flops
     - Gates
     - Enable
   * - ``demod_input_hub``
     - lane buffer entries, one gate per entry
     - 1,728
     - 64
     - ``push`` to that entry
   * - ``demod_input_hub``
     - sample ports ``smp_data``, ``smp_chan``, one gate per lane
     - 54
     - 2
     - ``pop`` of the lane's buffer
   * - ``demod_packet_decoder``
     - ``write_address``, ``write_allowed``
     - 12
     - 1
     - ``taken & state == IDLE``
   * - ``demod_regs``
     - ``CH_CTRL`` to ``CH_ACQ``, one gate per word and channel
     - 1,600
     - 128
     - write of that word, or reset
   * - ``demod_regs``
     - ``DROP0``, ``DROP1``, ``BAD_PACKETS``, one gate each
     - 60
     - 3
     - clearing write, registered event, or reset
   * - ``demod_regs``
     - ``OVERFLOW``
     - 20
     - 1
     - clearing write, ``overflow`` of either lane, or reset
   * - ``demod_regs``
     - read selects ``read_global``, ``read_channel``, ``read_offset``,
       ``read_known``
     - 32
     - 1
     - ``read``
   * - ``demod_status``
     - ``read_address_q``, ``lane_off``, ``answer_lane``
     - 14
     - 1
     - ``read``
   * - ``demod_status``
     - holding register ``held_address``, ``held_value``, ``held_code``
     - 34
     - 1
     - ``local_pending | lane_wait[3]``
   * - ``demod_output_merge``
     - holding registers ``hold_data``, ``hold_chan``, one gate per lane
     - 46
     - 2
     - ``arrive & !keep`` of the lane
   * - ``demod_output_merge``
     - output buffer entries, one gate per entry
     - 780
     - 30
     - ``push`` to that entry
   * - ``demod_tap``
     - controller ``state``, ``ir``, ``ir_shift``
     - 12
     - 1
     - ``tck`` rise, fall in Update-IR, reload in Test-Logic-Reset, or reset
   * - ``demod_tap``
     - data register ``dr``
     - 32
     - 1
     - ``tck`` rise in Capture-DR or Shift-DR
   * - Total
     -
     - 4,424
     - 236
     -

The flop counts are those of the synthesized netlist, in which
``write_address[3]`` and ``read_global[3]`` are removed because nothing uses
them. With ``u_lane1_clock_gate`` the top holds 237 clock gates. The output
register ``out_beat`` (26 flops) stays on the free clock. Its write follows
``m_axis_tready`` within the cycle, and a gate in front of it was clocked
78.5 ps before the mean of the port registers at SS, past the 50 ps that
the port budgets allow. In
Test-Logic-Reset the instruction registers are reloaded only while they
differ from their reset values, so an idle port that is not held in reset
keeps its gate closed.

The gates are transparent while ``test_mode`` is set. Scan shift then
reaches every flop, and a capture cycle loads every bank.

The other 517 flops on ``core_clk`` run on the free clock. The configuration
response registers ``cfg_fe_data`` and ``cfg_be_data`` (206) and the
pipeline registers for the symbol inputs, the status answer and
``bist_result`` (106) load every cycle. The input stage's head and spare
and the output spare (86) load in every cycle in which they are empty, which
is every cycle except in a stall. The FIFO pointers and counts (53) change
with each push or pop, and the remaining 66 are valid, handshake, lane
control and synchronizer flops in groups of fewer than 8. The 388
pass-through flops on ``adc_clk`` are not gated.

Size
~~~~

The hub's flops are set by the storage that the interface asks for.

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
   * - Lane input buffers, 2 x 32 x 27
     - 1,728
   * - Output buffer and output registers, 32 x 26
     - 832
   * - Channel configuration, 16 x 100
     - 1,600
   * - Configuration response registers, 2 x (29 + 74)
     - 206
   * - Pass-through stages, 2 x 193
     - 386
   * - Input stage, sample ports, holding registers, counters, reads, test
       access port and synchronizers
     - about 600
   * - Total
     - about 5,350

Each flop with an enable needs a multiplexer cell, and the read, response and
buffer multiplexers add about 5,000 cells more. A trial synthesis with the
lanes as black boxes gave 18,948 cells (5,351 flops), above the planned
14,000 and within the 21,000 that the synthesized netlist may hold.

Scan
~~~~

``scan_in[15:0]`` and ``scan_out[15:0]`` connect to lane 0, and
``scan_in[31:16]`` and ``scan_out[31:16]`` to lane 1, whose outputs pass the
clamps. ``scan_out[42:32]`` are tied to 0 in the RTL, and the chains of the
hub's own flops (41:32 on ``core_clk``, 42 on ``adc_clk``) are stitched after
synthesis.

Power
-----

Power is judged at the peak workload (the bench run ``workload``) at the
typical corner. Release 1.1 measured 37.77 mW a lane and 85.07 mW for the
slice (runs/power_11.rst). Most of the flops' power was clock-pin power of
banks written on a few percent of cycles, which the gates of `Clock
gating`_ and the hub's own gates remove. The budget below follows that
measurement. The register files stay at the requirement's floors, and
leakage is 0.7 mW a lane (2.4 % of the gated lane), so threshold voltage is
no lever for power at the workload.

.. list-table::
   :header-rows: 1

   * - Group
     - Lane, 1.1 measured
     - Lane, budget
     - Hub, 1.1 measured
     - Hub, budget
   * - Register files
     - 17.66 mW
     - 17.7 mW
     - none
     - none
   * - Flops
     - 10.27 mW
     - 5.5 mW
     - 6.04 mW
     - 2.0 mW
   * - Clock network
     - 4.31 mW
     - 3.0 mW
     - 2.63 mW
     - 2.0 mW
   * - Other logic and hold buffers
     - 5.52 mW
     - 5.5 mW
     - 0.80 mW
     - 0.8 mW
   * - Total
     - 37.77 mW
     - 31.7 mW, at most 33.0
     - 9.47 mW
     - 4.8 mW

The slice's budget is 68.2 mW with each lane at its budget, against at most
75.0 mW. The release 1.2 sign-off measured 30.19 mW a lane (register files
17.59, flops 5.00, clock network 2.40, other logic 5.20) and 3.22 mW for the
hub (flops 1.33, clock network 1.17, other logic 0.72), 63.62 mW for the
slice with each lane counted at 30.2 mW (runs/clean_signoff_12.rst). Each lane's gates save the clock pins of the gated flops and the
leaf buffers below the gates, less about 1.5 uW for each gate. The clock
network keeps its root and trunk, and gains the gates and the buffers
between a gate and its bank.

Floorplan
---------

The die is a rectangle twice as wide as high. ``u_lane0`` stands at the west
edge of the core as placed (R0), ``u_lane1`` at the east edge mirrored about
the vertical axis (MY), and the hub fills the core between them, so the pins
of both lanes face the hub. Samples enter on the north edge over the hub,
symbols leave on the south edge, and the ADC bus crosses from west to east
over both lanes. The lane routes signals on M2 to M5 and the top on M2 to
M7, so the top keeps M6 and M7 over the lanes.

Outline
~~~~~~~

The requirement's 52 % utilization is the slice's: the cells and macros of
both lanes and the hub, tap cells counted and fill left out, over the top's
core, as the project's utilization check counts them. The outline is the
2:1 rectangle whose flattened utilization is nearest 52 %, with no level
above 54 % of its own core. The lane height ``H`` is a multiple of 2.16 um
and the lane width a multiple of 1.728 um, so that sites, rows and the M4
and M5 tracks line up in both lanes. The lane's core margin is 1.08 um and
the top's 2.16 um, so the top core is ``2H + 4.32 um`` wide and ``H`` high,
and the die is ``2H + 8.64`` by ``H + 4.32 um``.

For each ``H`` the lane takes the least width that holds its area
``A_lane`` within 54 % of its core, and the hub takes what the two lanes
leave:

::

   W_lane(H) = A_lane / (0.54 * (H - 2.16)) + 2.16, rounded up to 1.728 um
   W_hub(H)  = 2H + 4.32 - 2 W_lane(H)

Of the heights at which the hub's area ``A_hub`` also stays within 54 % of
``W_hub * H``, the one whose flattened utilization
``(2 A_lane + A_hub) / ((2H + 4.32) H)`` is nearest 52 % is taken. The areas
are those of release 1.2 as placed (``LANE_PLACED_AREA`` and
``HUB_PLACED_AREA`` in the lane's settings), since the gated design no
longer changes and hold buffers, scan and the clock tree are in them.

.. list-table::
   :header-rows: 1

   * - ``H`` (um)
     - Lane (um), utilization
     - Hub (um), utilization
     - Flattened
     - Die (um)
   * - 133.92
     - 119.232, 53.5 %
     - 33.696, 67.4 %
     - 53.6 %
     - no fit: the hub is over 54 %
   * - 136.08
     - 117.504, 53.4 %
     - 41.472, 53.9 %
     - 52.0 %
     - 280.80 x 140.40 (39,425 um2)
   * - 138.24
     - 115.776, 53.4 %
     - 49.248, 44.7 %
     - 50.4 %
     - 285.12 x 142.56
   * - 140.40
     - 114.048, 53.4 %
     - 57.024, 38.0 %
     - 48.8 %
     - 289.44 x 144.72

The release 1.2 areas are 8,254.8 um2 a lane (6,868 um2 of cells, 76 um2 of
tap cells and 1,310.8 um2 of macros) and 3,041.1 um2 for the hub. The
outline is 117.504 x 136.080 um a lane and 280.80 x 140.40 um for the die,
which releases 1.0 to 1.2 had at 119.232 x 140.400 and 289.44 x 144.72 um.
A sizing of each level at 52 % with every width rounded up overshoots by one
2.16 um step (at ``H = 136.08`` it needs 284.36 um of a 276.48 um core), so
the limit per level is 54 %, which release 1.1's lane held (54.2 %) while
routing on M2 to M5 with every check passing. ``make
propose-floorplan-lane`` prints the table from the settings and writes the
lane's outline, macro places and pins, which are committed in
``flow/floorplan/demod_lane``. The floorplan check holds the settings to
52 % flattened and to 54 % a level, and each placed level to the same.

Lane
~~~~

The five macros stand in facing pairs, flush with the north or south edge of
the core so that no row beside them is shorter than 14 um. A macro's origin
is a multiple of the M4 pitch (0.048 um), which puts every pin on an M4
track, so a macro may stand up to one pitch inside its edge. Each pair faces
across a 20 um channel that holds the datapath between them and the hold
buffers on the macro inputs. The decision stage is left to the placer
between the two pairs, and the front end to the rows along the hub edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Edge
     - Place (x)
     - Orientation
     - Pins face
   * - T1
     - ``u_dfe_taps_a``
     - north
     - west edge of the core
     - MY
     - east, to T2
   * - T2
     - ``u_dfe_taps_b``
     - north
     - 20 um east of T1
     - R0
     - west, to T1
   * - L0
     - ``u_mf_line``
     - north
     - 18 um in from the east edge of the core
     - MY
     - east, to the front end
   * - L1
     - ``u_eq_line``
     - south
     - west edge of the core
     - MY
     - east, to T0
   * - T0
     - ``u_ffe_taps``
     - south
     - 20 um east of L1
     - R0
     - west, to L1

Rows are cut 1.0 um around each macro, and no cell stands in that keep-out.
Macros are never rotated, because all their pins are on M4 along one edge.

Every signal pin of the lane is on M4 on the east edge, spread evenly over
the height of the core, in these groups from north to south: ``smp_``,
``cfg_fe_``, ``core_clk`` and ``rst_n``, ``cfg_be_``, ``sts_``, ``lane_run``,
``lane_init`` and ``bist_``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``, and last ``sym_``. The samples thus enter near the north edge,
where the hub's input stage lies, and the symbols leave near the south edge,
toward the output merge.

Top
~~~

``u_lane0`` is placed at the south-west corner of the core and ``u_lane1``
against its east edge, and rows are cut 1.08 um from both. No cell can stand
over a lane, so no buffer of the ADC bus lies in ``PD_L1``. Three units are
held in strips along the edges of the hub:

.. list-table::
   :header-rows: 1

   * - Instance
     - Hub edge
     - Strip (from the edge, um)
     - Reason
   * - ``u_adc_west``
     - west
     - 0 to 5
     - first pass-through stage, right after the west crossing
   * - ``u_lane1_clamp``
     - east
     - 0 to 2
     - clamps beside lane 1's boundary
   * - ``u_adc_east``
     - east
     - 2 to 7
     - second pass-through stage, right before the east crossing

The strips start 1.08 um inside the hub, at the cut rows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
   * - north, over the hub
     - M5
     - ``s_axis_*``, ``core_clk``, ``rst_n``, ``adc_clk``, ``adc_rst_n``,
       ``tck``, ``tms``, ``tdi``, ``trst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``
   * - south, over the hub
     - M5
     - ``m_axis_*``, ``tdo``, ``scan_out``
   * - west
     - M6
     - ``adc_in_*``
   * - east
     - M6
     - ``adc_out_*``

North and south pins lie within the hub, 1 um in from its edges. The ADC pins
are on M6, so the bus runs over the lanes on M6 with jogs on M5 and M7.

Scan chains
~~~~~~~~~~~

After the floorplan every ``DFFHQNx1`` to ``DFFHQNx3`` is replaced by
``SDFHx1`` to ``SDFHx3`` of the same threshold voltage, with ``SE`` on
``scan_en``. After global placement the scan flops are grouped by clock
(traced back to its port through buffers and clock gates) and by power
domain, and each group is cut from south to north into bands of equal size,
one band a chain. A chain walks its band in 5 um strips, first from east to
west, where the lane's scan pins lie, then back. Within a band the flops of
one clock gate are taken as standing at their centroid, so that they follow
each other in the chain. Two neighbours behind different gates can be
clocked tens of ps apart, and each such link needs hold buffers in shift
mode. ``SDFH`` has only ``QN``, so a chain inverts at each flop. The last
flop drives ``scan_out`` through a ``BUFx2`` that replaces the RTL's tie
cell. A flop whose ``D`` comes from a port, directly or through buffers, is
the first stage of a synchronizer and never ends a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Ports
     - Chains
     - Longest chain
   * - ``demod_lane``
     - ``core_clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16
     - 500 flops
   * - ``demod``
     - ``core_clk``
     - ``scan_in[41:32]``, ``scan_out[41:32]``
     - 10
     - 500 flops
   * - ``demod``
     - ``adc_clk``
     - ``scan_in[42]``, ``scan_out[42]``
     - 1
     - 500 flops

Power grid
----------

Each lane has its own grid and brings its supply out as M5 pins. The top
carries the supply from eight bumps down a mesh on M9 to M6, which meets
the lanes' M5 pins and, through M5 straps, the rails of the hub.

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - straps over the whole lane, first centred 0.81 um from the core's
       west edge, made the lane's pins
     - 0.504
     - 5.4

The rails join the straps through stacked vias, and each macro's M4 supply
pins join the straps that cross it. A row draws about 0.83 uA per um when
the lane's 35 mW are spread over its core. Between two straps of one net the
M2 rail (46 ohm per um) then drops ``j r L**2 / 8``, about 0.15 mV or 0.02 %
of 0.7 V, and less with the M1 rail beside it, which leaves most of the
lane's 0.5 % to the via stacks and the macros.

The straps were first planned at twice this pitch. The rows are cut 1 um
around each macro, so a rail beside a macro is fed from one end only, and
each macro met one strap of each net. The routed lane then dropped 1.4 %
beside L1 and 1.2 % beside T0 at the workload. At 5.4 um the worst drop is
0.31 %, and the straps take about 20 % of the M5 tracks.

A rail end beside a macro still reaches the grid from one side only, over
up to 5.4 um. A ``BUFx16f`` leaf of the clock tree draws about 23 uW, and
one placed there dropped 3.56 mV (0.51 %) in the first release 1.6 lane.
The tree stage therefore moves every clock buffer of the cells in
``IR_STANDOFF_CELLS`` (``BUFx12`` and ``BUFx16f``) that lies within the
halo and one strap pitch of a macro's side out past that pitch, before the
tree is timed. Twenty buffers moved in release 1.6, and its lane drops
0.25 %.

No strap may end part-way over a macro's M4 supply pin. The via there
takes the pin's full 0.096 um height on an M4 piece shorter than 0.48 um,
which the design rules forbid (M4.W.3), because the register files' own
layout is empty and does not widen it. With the straps centred 0.81 um
past each 2.7 um step from the core's west edge, every strap centre lies at
least 0.63 um from every pin end of the five macros at their 1.3 places, so
each strap (0.504 um wide) crosses a pin whole or misses it. The first 1.3 layout had
straps centred on the 2.7 um steps, and one crossed the east end of
``u_mf_line``'s pins; release 1.2's lane had the same at ``u_eq_line``,
outside the design rule windows that its sign-off sampled.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of a pair (um)
   * - M1, M2
     - rails along the hub's rows
     - 0.018
     - 0.54
   * - M5
     - straps over the hub
     - 0.504
     - 10.8
   * - M6
     - horizontal straps, joined to the lanes' M5 pins
     - 0.544
     - 5.4
   * - M7
     - vertical straps
     - 0.544
     - 5.4
   * - M8
     - horizontal straps at the layer's maximum width, 1.0 um apart
     - 2.0
     - 6.0
   * - M9
     - vertical straps under the bumps
     - 4.0
     - 10.0

Only supply nets use M8 and M9. The vias between M6 and M7 have a cut pitch
of 0.078 um and those between M8 and M9 0.114 um, because the default arrays
break the cut spacing rules. The platform gives M8 and M9 no resistance, so
the flow sets 8.4e-3 and 8.9e-3 kohm per um on them.

``PD_L1`` is a region on ``u_lane1``'s outline. ``u_lane1``'s ``VDD`` pins
join ``VDD_L1``, and the region has its own M6 to M9 mesh of ``VDD_L1`` and
``VSS`` with the widths and pitches above. The always-on mesh and the
``VDD_L1`` mesh both stop short of the region edge. ``VSS`` is shared, so
each ``VSS`` strap on M6 and M8 is bridged across the gap.

Bumps
~~~~~

Eight bumps stand in two rows of four at a 50 um pitch, each with a 25 um
pad. The array is centred on the die in y and moved east by the least
distance that puts both ``VDD_L1`` pads wholly over lane 1 (10.828 um with
the first netlists). The column over the hub then carries the hub's ``VDD``
bump.

.. list-table::
   :header-rows: 1

   * - Row
     - Column 1 (lane 0)
     - Column 2 (hub)
     - Column 3 (lane 1)
     - Column 4 (lane 1)
   * - north
     - ``VDD``
     - ``VSS``
     - ``VDD_L1``
     - ``VSS``
   * - south
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD_L1``

This assignment gave the lower worst drop of the two checkerboards in the
early grid run. Each net is fed at points 2.5 um apart over the whole
footprint of each of its pads, on the M9 straps of that net. The flow writes
these points for sign-off as ``power.sources`` of the top.

Clock tree and routing
----------------------

Lane
~~~~

``core_clk`` drives one register tree of ``BUFx4`` to ``BUFx16f`` LVT
buffers with a ``BUFx16f`` root. The macros have no tree of their own. Each
macro port clock leaves an ICG in ``demod_sram_1r1w``, whose ``CLK`` pin is
a sink of the register tree, and the tree builder balances the branch behind
each gate against the flops, so the ten macro clock pins arrive within the
spread of the register clock pins at both corners. The five write clocks
are then set ahead of their launching registers (see the hold buffers
below). The tree is built with a skew limit of 30 ps, which is the
distance from the mean arrival that the sign-off allows a port register on
ASAP7. Clock wires are estimated as M5
(19 ohm per um), because the platform's default of 51 ohm per um makes the
tree deeper than it is once routed.

The 146 bank gates of `Clock gating`_ are sinks of the register tree in the
same way, each with a tree of its own behind it. Before the tree is built
each gate is sized by the flops it drives: ``ICGx1`` up to 4, ``ICGx2`` up
to 16 and ``ICGx4`` above, so that a gate drives a small bank as a leaf
buffer would. The tree builder counts the delay of the gate and of its own
tree into the gate's arrival, so a gate is clocked up to about 140 ps before
the registers at SS. This time is lost to the enable paths, which keep
about 680 ps of logic at SS after the uncertainty, the derates, the gate's
setup and the 70 ps clock-to-output of the launching register. Gated banks
spread over the lane (the decision stage's state of one channel spans about
100 um) take the longest trees, and the gated lane reaches its registers
20 to 30 ps later than the release 1.1 lane.

Before the tree, every input and output port gets a ``BUFx2`` of its own
beside its pin. ``scan_en`` and ``test_mode`` are held by case analysis, so
their buffers are inserted one by one and kept out of later repairs. Case
analysis also hides the slew of the ``test_mode`` nets from repair, so
after placement the test inputs of the gates on each such net are split by
position into groups of eight, each behind a ``BUFx4`` of its own. Without
that one ``BUFx2`` drove 39 gates across the lane at 0.40 ns of slew, over
the 0.32 ns limit at SS.

The lane's clock insertion is an interface figure, because the top's tree
reaches each lane clock pin early by the insertion that the lane's timing
view gives. Every register and macro clock pin of a lane layout must be
clocked within these ranges after the lane's clock pin, counted on the
extracted layout without a port driver (``CLOCK_INSERTION_SS`` and
``CLOCK_INSERTION_FF`` in the lane's settings, checked by ``make
check-lane-clock`` on the sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Range
     - Release 1.6 lane
     - Release 1.4 lane
     - Release 1.3 lane
     - Release 1.2 lane
     - Release 1.1 lane
   * - SS
     - 215 to 285 ps
     - 222.2 to 259.0 ps, mean 243.9 ps
     - 228.9 to 269.6 ps, mean 249.9 ps
     - 239.2 to 277.1 ps, mean 256.7 ps
     - 228.0 to 262.1 ps, mean 246.0 ps
     - 218.5 to 235.1 ps, mean 223.8 ps
   * - FF
     - 129 to 180 ps
     - 136.1 to 171.2 ps, mean 151.9 ps
     - 140.3 to 167.7 ps, mean 155.7 ps
     - 150.0 to 173.1 ps, mean 161.6 ps
     - 139.1 to 163.3 ps, mean 152.1 ps
     - 134.5 to 147.7 ps, mean 141.3 ps

The ranges were set as release 1.3's spread with 7 to 8 ps on each side,
less than the top's hold margin at the lane's ports. The register files'
write clocks lead their launching registers by design, so the earliest of
them sets the low end. Release 1.6's lane brought them 7 and 4 ps earlier
than release 1.4's, and the floor is restated 7 ps under them, at 215 and
129 ps (release 1.4: 225 and 137 ps). Its top is balanced to that lane's own
views. The top's clock tree,
repairs and flat timing are redone whenever the lane's views change (the
top's tree stage depends on them), so the range guards against a lane that
drifts from the views the top was built on, such as one whose tree takes
one more level (about 30 ps at SS). Release 1.2 held 220 to 270 ps and 130
to 170 ps. The 1.3 lane with its straps on the 2.7 um steps reached 221.3
to 260.5 ps at SS; with the straps moved to clear the macro pin ends
(`Power grid`) the whole tree arrived about 16 ps later at SS and 13 ps
later at FF with a similar spread, so the range was restated from that
lane. Its latest sink at SS is the matched filter's ``slot_valid[1]``
(277.1 ps), and in release 1.2 the latest were the 304 flops of the
feedback filter's tap words behind one gate.

Once the tree stands, the constraints are read again, so the port delays
count from the mean arrival at the registers. Setup is then repaired at SS
with 20 ps of margin and hold at SS and FF together with 11 ps of margin,
and both again on the global routes. The constraints' 10 ps of hold
uncertainty stands for the requirement's hold margin. The repair margin
covers the change from estimated to extracted wires (up to 8 ps at FF)
with 2 ps to spare, plus 1 ps for the boundary registers. In release 1.1
flat timing of the top read hold at most 0.9 ps worse than the lane alone
(+11.0 ps against +11.9 ps at FF), because the top's tree is balanced to
the lane's own insertion. A margin of 20 ps, set for a 4 to 6 ps
difference that the runs did not show, took 2,801 hold buffers, 78% of
them on scan shift paths. The fakeregfile macros need 50 ps of hold on
every input at every corner, so many hold buffers stand at the macro
inputs.

A lane may hold at most 1,350 hold buffers. Their number is set by skew,
not by the margin (a margin of 1 ps instead of 11 saved only 145), and it moved by
about 300 between placements of the same flow in release 1.2. Most of that
spread is between flops behind different gates and between a gate's bank
and the free tree. ``make report-hold-buffers`` counts the buffers of the
signed-off lane by the kind of end point they lead to (scan link, register
data, macro input), by the gate that clocks the end point, and by
launching and capturing clock. A count over 1,350 is answered at the gates
that carry most of it: a gate placed away from its bank, a gated subtree
whose latency differs from the free tree's at the same level, or scan
links that leave a gate's bank.

The hold buffers at the register files' inputs are set by the write
clocks. A write input needs 50 ps of hold, plus the 10 ps of uncertainty
and the 11 ps repair margin, against a launching flop with about 42 ps of
clock-to-output at FF and one to three gates of write logic. With the
write clock at the mean of its launching registers, the median write input
of the five register files had 19 to 37 ps of hold slack at FF before
repair. The repair buffers every input under 20 ps and about half of those
between 20 and 25 ps, because it keeps slack in hand past the margin.

Each write clock is therefore set ahead of the mean clock of the registers
that launch its write inputs, by 8 to 14 ps at FF and by 0 to 18 ps at SS,
as the tree stage times them (``WRITE_CLOCK_OFFSET_FF`` and
``WRITE_CLOCK_OFFSET_SS``). The middle of the fast window, 11 ps, brings
the median input of ``u_eq_line``, whose write paths are the shortest, to
about 30 ps. The early edges lie about where the matched filter's write
clock reaches the low end of the insertion range, because its launching
registers are clocked about 3 ps (FF) and 7 ps (SS) before the lane's mean
and the tree stage reads arrivals about 10% later than the extracted
layout. Hold at SS is not at stake, since the write inputs keep 29 ps or
more there before repair. On the release 1.3 placement each picosecond of
lead removed 12 to 20 buffers at the tree stage: 290 buffers with the
write clocks between 8 ps ahead of and 5 ps behind the mean at FF, 96 with
them 10 to 12 ps ahead.

After the tree is built, each write gate is tried on its leaf net and on
the net above it, with each gate size of ``CLOCK_GATE_SIZES`` and each
buffer of ``WRITE_CLOCK_BUFFERS`` (``BUFx3`` to ``BUFx16f``, eight sizes)
behind it, and keeps the combination nearest the middle of the fast window
that meets both windows. A second round tries each gate alone that the
first left off the middle, and rounds repeat, at most three, until no gate
changes, because gates on one net load each other. With the tree's four
buffer sizes alone, release 1.6's ``u_dfe_taps_b`` had no candidate inside
both windows (1.3 ps short at SS on one, 1.7 ps at FF on the next). The gates and their buffers are then
kept from the repairs, and the stage fails if a write clock is outside its
window after repair. The read clocks are left as built, since their eight
address and enable inputs took 8 of the 324 buffers in release 1.3.

Signals are routed on M2 to M5, and the clock on the same layers. Global
routing must end without overflow, and it is repeated after the repair on
global routes. That repair runs the design repair (slew and capacitance,
10 % margin) again after setup and hold repair, because setup repair
rebuffers without the margin and its inverter chains on ``scan_en`` read
up to 1.6 ps over the 0.32 ns slew limit at sign-off in the first release
1.6 lane. M5 is closed over the pin column of each macro (0.076 um to
each side of the pins, inside the macro) before global routing. Every pin
is then reached on M4 from outside the macro, because a via dropped into a
pin from M5 needs M4 metal that reaches the macro's supply stripes 0.024 um
behind the pin and shorts to them. Detailed routing must end with no
violation. ASAP7 has no antenna rules. Gaps in the rows are filled with
decap cells first and filler cells after, in all three flavours, because a
gap takes the implant of the cells beside it.

The top reads the routed lane through these views in
``build/pnr/demod_lane``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``demod_lane.lef``
     - abstract with every used layer blocked over the lane, signal pins on
       M4 and the ``VDD`` and ``VSS`` straps as M5 pins
   * - ``demod_lane_ss.lib``, ``demod_lane_tt.lib``, ``demod_lane_ff.lib``
     - timing model of the routed lane at each corner
   * - ``demod_lane.gds``
     - layout, cells kept as instances, register files as empty cells

Each timing model is written in a session that has only its own corner
loaded, because with several corners loaded every model takes the slow
clock-to-output. The models are written from the lane's constraints less
``set_driving_cell``, because the top would otherwise count the port
driver into every arc a second time.

Top
~~~

The top builds one tree for each clock after detailed placement. The
``core_clk`` tree starts at the north pin and reaches the hub's flops and
clock gates. The lanes are not sinks of it. The clock pin of ``u_lane0``
and the lane 1 clock gate ``u_lane1_clock_gate.u_icg`` are taken off the
clock net while the tree is built, and are then driven from the clock port
by a branch of their own, with a second buffer beside the gate to drive the
way to ``u_lane1``. Delay buffers are then added one at a time ahead of
the early branch, first between the two lanes and then between the lanes
and the hub, for as long as the worse of the two corners improves. Each
step takes the delay cell that brings that corner nearest. A lane's
registers are taken to be clocked midway between the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its view, at
the slew that reaches its clock pin. On the release 1.3 lane this lies 2.3
ps after the mean of its flops at SS and 1.7 ps after it at FF. The
``adc_clk`` tree reaches the two pass-through strips and the ADC reset
synchronizer.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Root buffer
     - ``BUFx16f_ASAP7_75t_SL``
   * - Tree buffers
     - ``BUFx4``, ``BUFx8`` and ``BUFx12f``, SLVT
   * - Lanes' branch
     - ``BUFx12f``, SLVT
   * - Delay cells
     - ``BUFx2`` and ``BUFx4``, SLVT
   * - Leaf clusters
     - at most 24 sinks within 30 um
   * - Clock wires
     - estimated as M5, routed on M4 to M7

Before the tree is built, every port that meets logic other than a buffer
gets a ``BUFx4`` of its own, the clock ports aside. Repair may not remove
these, nor the buffers that placement had already put on the other ports.
After the tree the constraints are read again, so that the port delays
count from the tree's mean arrival at the registers. Timing is then
repaired in this order, once on the placement and once on the global
routes: slew and capacitance with a 20 % margin, setup at SS with 20 ps,
and hold at SS and FF with 11 ps, as in the lane. The slew margin covers
the ``scan_en`` tree, whose leaves read up to 15 % slower once extracted. The
lanes are timed by their views, so the repair sees each boundary path up
to the lane pin and the lane's own setup or clock-to-output arc behind
it.

The lanes' flops must be clocked within 15 ps of the hub's on average, at
SS and at FF. ``make check-clock-balance`` measures this on the sign-off
parasitics of both levels over every flip-flop of ``core_clk``. Clock
gates and the register files are left out, as in the mean arrival that the
port budgets count from. The register files' clock pins sit within 0.5 ps
of the lanes' flop mean. The balance matters because the top's own timing
takes its port budgets from the hub's registers, while flat timing takes
them from every register's, the lanes' included.

Release 1.3 let the tree builder take the lanes' clock pins as sinks, and
it balanced them at SS alone, from the ``max_clock_tree_path`` arc of the
lane's view. Its tree was built of RVT buffers, which lose half of their
delay from SS to FF, while the lane's own LVT tree with its wires loses
37 %. The hub's branch was 345 ps of RVT cells at SS, so at FF the hub ran
ahead, and the lanes' flops were clocked 22.9 ps after the hub's (3.8 ps
before them at SS). The top repaired the hub's ``core_clk`` outputs for
30 ps of outside hold to cover the later reference of flat timing. The
hub's tree is now built of SLVT buffers, which lose about 40 % of their
delay at FF, and the two branches are balanced at both corners, so the
difference reads -5.9 ps at SS and -5.7 ps at FF. The outputs are
repaired for the constraints' own minimum output delay of 0.

.. list-table::
   :header-rows: 1

   * - Branch, mean to the flops
     - SS, release 1.3
     - FF, release 1.3
     - SS
     - FF
   * - Hub, cells and wires
     - 344.7 + 35.2 ps
     - 174.2 + 25.8 ps
     - 323.8 + 45.3 ps
     - 195.8 + 32.7 ps
   * - Lanes, top's cells and wires
     - 105.2 + 27.3 ps
     - 52.8 + 17.2 ps
     - 84.6 + 35.3 ps
     - 48.5 + 21.2 ps
   * - Lanes, lane's cells and wires
     - 219.9 + 23.7 ps
     - 128.1 + 24.7 ps
     - 219.6 + 23.7 ps
     - 128.4 + 24.7 ps

Signals are routed on M2 to M7 and the clock nets on M4 to M7, with a
quarter of each layer's capacity held back in global routing. Only M6 and
M7 are free over the lanes, so the ADC bus crosses them there. M8 and M9
carry the supply alone. The nets from lane 1's outputs to their clamps are
marked as not to be touched before global placement. No buffer can then be
put between a switched output and its clamp, where it would be an
always-on cell fed from ``PD_L1``. These wires stay short because the clamp
strip lies against the lane edge.

Every free site is filled with ``FILLER`` and ``FILLERxp5`` cells of the
three threshold voltages, because each row takes the implant of its
neighbours. No decap cell is used, because fill is placed after routing.
The GDS is the final DEF streamed with each cell and the lane taken from
its own GDS.

Spare cells
-----------

Both levels carry spare islands in their base layers, so that a late
functional fix can be made in the metal and via masks alone. An island is
two rows high and 3.0 um wide, and every island holds the same mix:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - nand
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - nor
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - aoi
     - ``AOI22x1_ASAP7_75t_R``
     - 1
   * - oai
     - ``OAI22x1_ASAP7_75t_R``
     - 1
   * - xor
     - ``XOR2x2_ASAP7_75t_R``
     - 1
   * - inv
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - buf
     - ``BUFx2_ASAP7_75t_R``
     - 2
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
   * - tiehi, tielo
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each

Each island carries its own tie cells, because a metal-only change can add
none. Inverter and buffer inputs are tied high, the other logic inputs low,
and the outputs are left open. The tie nets are marked as not to be
touched, because repair would otherwise give each tied input a tie cell of
its own. The spare flop is the design's own scan flop. Its data input is
tied low, its scan enable is on ``scan_en`` and its clock on the root of
the free tree, so the tree builder makes it a leaf like any other register
and the stitching stage puts it into a chain of its domain. An ECO that
uses it rewires only the data input, and the flop stays scanned.

The islands are instances ``spareNN_<kind><k>`` with tie nets
``spareNN_hi`` and ``spareNN_lo``. They are placed and fixed after the taps
and before global placement (``flow/spares.tcl``), at the free pair of rows
nearest each grid point:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Islands
     - Cells
     - Area
   * - Lane
     - 6 x 6 over the core, pitch 19.2 x 22.3 um
     - 36
     - 504
     - 53.5 um2, 0.35 % of the core
   * - Hub
     - columns at a quarter and three quarters of the strip, 6 rows
     - 12
     - 168
     - 17.8 um2, 0.32 % of the strip

Lane 1's spares are the lane's own, so they sit on ``VDD_L1`` with the
logic they would fix. Hub islands lie between the ADC fences and outside
``PD_L1``. With these pitches every point of a level's core lies within
14.7 um of an island (20 um allowed). The spares come to about 1 % of each
level's cells and count in every cell, area and power figure, and in the
flattened utilization. The per-level limit of 54 % is a routability rule
for the logic, so the floorplan check holds each level's logic to 54 % and
its spares to at most 0.5 % of its core on top. Spares add no routing
beyond their tie stubs and scan links.

The sign-off command's ``equiv`` and ``rtl`` checks compare the registers
of the reference (the synthesized netlist or the RTL) with their matches in
the final netlist, in functional mode with ``scan_en`` held low. A spare
flop has no match and is not compared. Its output reaches only the next
scan input, which is unread in that mode, so it lies outside every compare
point's cone, and the tied gates drive nothing. Both checks passed on the
first spared lane and top with every real register matched (7,742 of
7,742 lane registers' clocks and resets), so the configurations need no
entry for the spares. After an ECO that uses a spare flop, the flop is the
match of the patch's new register.

Metal-only ECOs
~~~~~~~~~~~~~~~

``make eco-metal`` takes a functional change, an RTL patch with its bench
patch, onto the free spares of a routed level (eco/README.rst). Base nets
proved equal to nets of the patched netlist are kept, and only the rest is
synthesized to the island cells and mapped onto the spares nearest its
loads, within 40 um. Nets are rerouted on M2 to M5 in the lane, whose
abstract the top crosses on M6 and M7, and on M2 to M7 in the hub. The
generated sign-off configuration holds the result to the base layout with
``[frozen]`` ``base_layers``, ``ports``, ``pins`` and ``outline``, and with
``layers`` naming what must not change: V5 to M9 in the lane and V7 to M9
at the top.

Power intent
------------

The power intent is ``power/demod.upf``. Both domains run at the same
voltage, so no level shifter is needed, and ``VDD_L1`` is switched off the
chip.

.. list-table::
   :header-rows: 1

   * - Domain
     - Elements
     - Supply set
     - Power
     - Ground
   * - ``PD_AON``
     - the top, ``u_lane0``
     - ``SS_AON``
     - ``VDD``
     - ``VSS``
   * - ``PD_L1``
     - ``u_lane1``
     - ``SS_L1``
     - ``VDD_L1``
     - ``VSS``

.. list-table::
   :header-rows: 1

   * - State
     - ``VDD``
     - ``VDD_L1``
   * - ``all_on``
     - on, 0.7 V
     - on, 0.7 V
   * - ``lane1_off``
     - on, 0.7 V
     - off

The isolation strategy ``iso_lane1`` applies to the outputs of ``PD_L1``,
clamps them to 0 and is supplied by ``SS_AON``. Its cells are the 81
clamps of ``u_lane1_clamp`` that the netlist already holds, each listed
with the lane output that it takes. The isolation signal is
``lane1_clamp_en``, active low, so the lane is isolated while
``l1_iso_bit`` is set or the reset hold lasts, and ``test_mode`` is clear.
``cfg_be_req`` drives nothing and has no clamp.

Lane 1 is powered down by setting ``l1_iso``, then ``l1_rst``, then
clearing ``l1_clk_en`` before ``VDD_L1`` is switched off. Power-up takes
the same steps in reverse: ``VDD_L1`` on, ``l1_clk_en`` set, ``l1_rst`` and
then ``l1_iso`` cleared. The hub keeps lane 1 in reset and its clamps
closed for the first seven cycles of its clock, whatever ``LANE_CTRL``
holds.

The UPF check of the project checks (`UPF`_) holds this file to the
netlist, the supplies and the grid.

Verification
------------

The testbench runs on the RTL and on both netlists in the sign-off, which
also proves equivalence and judges timing, the grid and the layout of each
level. What it leaves out is covered by the project's checks in
``checks/``. They read the final netlists and layouts that the sign-off
writes for each level (``layout/final.v``, ``layout/final.def``,
``parasitics/``, ``report.json`` and ``power/instances.tsv``) and fail when
an input is missing or cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Target
     - Check
     - Rule
   * - Scan chains
     - ``make check-scan-shift``
     - Every chain of both levels shifts a random pattern from its
       ``scan_in`` to its ``scan_out``.
   * - Known outputs after reset
     - ``make check-four-state``
     - No control output is unknown from the release of reset on.
   * - Lane 1 off (acceptance item 2)
     - ``make check-lane1-unknown``
     - With every lane 1 output unknown, no output of the slice is unknown
       and lane 0's symbols equal the model's.
   * - Power intent
     - ``make check-upf``
     - The UPF agrees with the netlist, the supplies and the grid.
   * - Timing across the levels
     - ``make check-flat-timing``
     - No negative setup or hold slack in any mode at any corner.
   * - Clock balance of the levels
     - ``make check-clock-balance``
     - The lanes' and the hub's mean flop clock arrival agree at SS and FF
       as `Clock tree and routing`_ gives.
   * - Vt mix, utilization, port clocks, IR drop
     - ``make check-targets``
     - The figures below.

``make checks`` runs all seven and fails if one fails. ``make signoff``
builds both levels to GDS, runs the sign-off on the lane and then on the
top, and then runs the checks. Until the routed levels exist,
``make checks-placed`` writes the same inputs from the placed databases
(netlists and estimated parasitics, one file for every corner), and
``make checks CHECKS_FROM=build/checks/placed`` runs the checks on them.

Scan shift
~~~~~~~~~~

Each chain is traced in the netlist from ``scan_out`` back to ``scan_in``
through ``SDFH`` flops, buffers, inverters, the clamps and the lane's own
chains, counting the flops and the inversions (one at every ``SDFH``). The
length and the first and last flop must equal the flow's chain report. The
simulation holds ``scan_en`` and ``test_mode`` at 1 and clocks both clock
ports together. After ``L`` cycles a chain of ``L`` flops must give the bit
that entered ``L`` cycles earlier, inverted when the inversions are odd, for
64 further cycles.

Four-state simulations
~~~~~~~~~~~~~~~~~~~~~~

Both netlists start from X, with the kit's cell models without timing and
the register file models of the testbench. The resets are held for 16
cycles. A case is then sent as the test cases describe, with
``m_axis_tready`` low on one cycle in eight and random traffic on the
pass-through, while ``IDCODE`` is read through the test access port and
must be 0x1D3D004B. Every symbol must equal the model's. Status packets
are only compared for a note, because their values are the testbench's
concern.

``check-four-state`` sends case ``bursts``, which uses both lanes. Before
the case's own ``LANE_CTRL`` write, the bench powers lane 1 up in the steps
of `Power intent`_ (0x00B, then 0x003), so that lane 1 is reset before its
clamps open. ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``,
``m_axis_tlast`` and ``tdo`` must be 0 or 1 on every ``core_clk`` cycle from
the release of reset, and ``adc_out_valid`` on every ``adc_clk`` cycle.

``check-lane1-unknown`` forces every net driven by ``u_lane1`` to X from
the start and leaves ``LANE_CTRL`` at its reset value, so ``l1_iso`` is
set. It sends case ``single``, which uses lane 0 only. Beside the control
outputs, ``m_axis_tid`` and ``m_axis_tdata`` must be known while
``m_axis_tvalid`` is high, ``adc_out_data`` while ``adc_out_valid`` is
high, and ``scan_out[31:16]`` always. Note that the hub also gates lane 1's
symbols, status and run state by ``LANE_CTRL``, so an open clamp on one of
them leaves every output known. Such a clamp is found by the UPF check.

UPF
~~~

The UPF is read by a Tcl interpreter that knows only the UPF commands, so
an unknown command fails the check. It must hold:

- the domains ``PD_AON`` (the top's scope) and ``PD_L1`` (exactly
  ``u_lane1``), supplied by ``VDD`` and ``VSS``, and by ``VDD_L1`` and
  ``VSS``;
- the supply nets of the top's layout, and no other;
- one isolation strategy on ``PD_L1``, on its outputs, with clamp value 0;
- an isolation signal that is a net of the clamp enable's logic whose sense
  isolates exactly while ``l1_iso_bit`` is set or ``l1_reset_done`` is
  clear (with ``test_mode`` clear), or else the ``l1_iso_bit`` register
  with sense high or the RTL's ``lane1_clamp_en`` with sense low;
- where the strategy lists clamps, exactly the clamps of the netlist, each
  with the lane output that it takes.

In the layout and the netlist:

- every cell of ``demod_lane`` is on ``VDD`` and ``VSS``, ``u_lane1`` on
  ``VDD_L1``, and every other cell of the top on ``VDD``;
- the ``PD_L1`` region is ``u_lane1``'s outline and holds no other cell;
- ``VDD_L1`` wires stay in the region, or beyond it only into the die
  margin where the region meets the core edge, and no ``VDD`` wire enters
  it;
- every ``u_lane1`` output reaches only ``A`` pins of ``AND2`` clamps;
- the clamp enables come from the ``l1_iso_bit`` and ``l1_reset_done``
  registers and ``test_mode`` alone, and equal ``(!l1_iso_bit &
  l1_reset_done) | test_mode`` for all eight values, from the cells'
  Liberty functions.

Flat timing
~~~~~~~~~~~

Both netlists are linked, the top's parasitics are read and the lane's are
read under each copy. Each mode of the top's sign-off configuration is
timed at every corner that both levels were extracted at, with propagated
clocks and the top's constraints. The worst setup and hold slack must not
be negative. The same session reports the clock arrival, midway between
early and late, at the registers on paths to and from the top's ports and
on both sides of each lane's ports. The walk to these registers passes
case analysis, so ``scan_en``, ``test_mode`` and, outside ``shift``, the
scan ports and lane scan pins are left out.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figure
     - Limit
   * - SLVT share
     - At most 32 % of the standard cells of the slice, with the lane
       counted twice and tap, filler and decap cells left out.
   * - Utilization
     - 52 +- 3 %: the area of every cell of both levels but filler and
       decap cells (the lane counted twice, the ten macros included) over
       the top's core, which is the box of its rows and the two lanes.
   * - Skew at the port registers
     - In every mode, corner and clock, each register on a top-level port
       path is clocked within 30 ps or 5 % of the period, whichever is
       larger, of the mean of those registers.
   * - Lane port clocks
     - The mean clock arrival at each lane's port registers lies within
       408 ps, the hub's spare in `Lane port budgets`_, of the mean at the
       hub registers that meet them.
   * - IR drop
     - For ``VDD`` and ``VDD_L1``, 1.25 times the sum of the top's drop on
       that net and the lane's drop on ``VDD``, both from the sign-off at
       the workload's power, is at most 3 %.
   * - Macro power
     - Each register file is analysed at 4 mW (128x64) or 2 mW (64x64) at
       least: its power in the lane's instance report plus the
       configuration's ``macro_mw``.

Seen to fail
~~~~~~~~~~~~

Each check was run once on a faulty copy of its inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Check
     - Fault
     - Result
   * - Scan shift
     - ``SE`` of one lane scan flop tied to 0
     - mismatches on that chain from cycle 487
   * - Scan shift
     - chain report from an older lane placement
     - 16 chains differ from the report
   * - Four-state
     - one input of the gate that drives ``m_axis_tvalid`` left open
     - ``m_axis_tvalid`` unknown, no symbol delivered
   * - Four-state
     - lane 1 powered up by the case's single ``LANE_CTRL`` write, on an
       earlier netlist
     - ``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast`` unknown
       from that write on; the final netlists pass the same run
       (``make check-four-state-single-write``)
   * - Lane 1 unknown
     - ``B`` of the clamp on lane 1's ``scan_out[0]`` tied to 1
     - ``scan_out[16]`` unknown in every cycle
   * - Power intent
     - ``PD_L1`` given the supply set ``SS_AON``
     - ``PD_L1`` supplied by ``VDD``
   * - Power intent
     - a command that the check does not know (``set_retention``)
     - cannot judge, the command named
   * - Flat timing
     - the lane's parasitics at ``SS`` only
     - corners differ between the levels
   * - Flat timing
     - placed netlists without a clock tree
     - negative setup and hold slack in every mode
   * - Targets
     - every RVT cell of the lane renamed to SLVT
     - SLVT share 64 %
   * - Targets
     - top drop on ``VDD`` of 2.1 % with 0.45 % in the lane
     - 3.19 % at 1.25 times the power
   * - Targets
     - one 128x64 register file analysed at 3.2 mW
     - under 4 mW
