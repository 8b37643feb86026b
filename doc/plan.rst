aec: specification
==================

The aec block is a partitioned-block frequency-domain acoustic echo
canceller for four beamformed microphone channels and one far-end
reference, sampled at 16 kHz. It works in hops of 128 samples with a
256-point real transform and 32 partitions, so each channel's filter spans
4,096 taps (256 ms). The block is one flat level in IHP SG13G2, clocked at
92.16 MHz, with 14 single-port SRAMs. A hop lasts 737,280 core cycles and the
processing burst after each hop takes about 44,000 with one lane, so the
block idles most of the time.

This document fixes the function bit by bit, the memory map, the schedule,
the clocks, resets and modes. The ports and registers are specified in the
interface document, and the floorplan, clock tree and power grid in the
physical design document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Stream interfaces
     - ``aec_stream_in``, ``aec_stream_out``
     - beam frames into ``u_samp``, reference samples into ``u_refm``,
       output frames out of ``u_samp``
   * - Transform engine
     - ``aec_fft``
     - 128-point complex transform in place in one work slot, radix 4 with
       one complex multiplier, and the real split and merge passes
   * - Element-wise passes
     - ``aec_pass``
     - reference load and ring store, echo power, error, step and
       suppression, output and mask passes of the engine
   * - MAC lanes
     - ``aec_lane`` (``LANES`` copies)
     - filter, update, convert and subtract passes
   * - Step-size unit
     - ``aec_step``
     - smoothed reference power per bin, reciprocal, scaled error
   * - Double-talk detector
     - ``aec_dtd``
     - hop energies, threshold, hangover and freeze limit
   * - Residual suppressor
     - ``aec_supp``
     - log spectra, gain with floor, three-bin smoothing
   * - Sequencer
     - ``aec_seq``
     - memory clear, snapshot request, hop schedule, ring pointer,
       constraint partition, slot ownership
   * - Register file
     - ``aec_regs``
     - APB slave in the ``pclk`` domain
   * - Crossing
     - ``aec_cdc``
     - snapshot handshake, clear handshake, status
   * - Wrappers
     - ``aec_sram_*``, ``aec_clock_gate``, ``aec_sync``, ``aec_reset_sync``
     - kit SRAMs, ``sg13g2_slgcp_1`` clock gates, two-flop synchronizers,
       reset synchronizers with a test bypass

``LANES`` is a parameter of the top, 1 or 2. Lane ``l`` serves the channels
``c`` with ``c mod LANES = l``. Its value is fixed after the first synthesis
as the one whose cell count lies nearest 31,000 (see Size).

Arithmetic
----------

Notation
~~~~~~~~

All values are two's complement integers. Three operations are used
throughout.

``rs(v, s)``
   Rounding shift. For ``s > 0`` it is ``floor((v + 2^(s-1)) / 2^s)``
   (round half up). For ``s = 0`` it is ``v``, and for ``s < 0`` it is
   ``v * 2^(-s)``.

``sat_b(v)``
   Saturation to ``b`` signed bits, the range ``[-2^(b-1), 2^(b-1) - 1]``.
   ``satu_b(v)`` saturates to ``[0, 2^b - 1]``.

``bitlen(m)``
   For ``m >= 0``, the number of bits needed to write ``m``:
   ``bitlen(0) = 0``, ``bitlen(1) = 1``, ``bitlen(32768) = 16``.

A complex value has a real part ``re`` and an imaginary part ``im``. The
product ``a * b`` of two complex values is
``(a.re b.re - a.im b.im, a.re b.im + a.im b.re)``, computed exactly. The
magnitude bound of a set of complex values is
``M = max(|re|, |im|)`` over the set, with ``|-32768| = 32768``.

Samples and time data
~~~~~~~~~~~~~~~~~~~~~

Beam, reference and output samples are 24-bit signed. Inside the engine a
sample is 16-bit, ``t = sat_16(rs(s, 8))``, and an output sample is
``o24 = t * 256``. A 256-point time block ``x[0..255]`` is stored in a work
slot as 128 complex words, word ``n`` holding ``(x[2n], x[2n+1])``.

Spectra
~~~~~~~

The 256-point real transform of a block gives bins 0 to 128. A spectrum is
stored as 128 complex words of 16-bit parts. Word ``k`` (1 to 127) holds bin
``k``. Word 0 holds bin 0 in ``re`` and bin 128 in ``im``, both real. Every
spectrum carries a block exponent ``e``: the true value of a word is the
stored value times ``2^e``. Time data carries an exponent in the same way.

In a work slot a spectrum lies in digit-reversed order: bin word ``k`` is at
slot word ``rev(k) = {k[1:0], k[3:2], k[5:4], k[6]}`` (bit 6 of ``rev(k)``
first). Time data lies in natural order. Outside the slots (ring, spectra
memory, reference memory) every table is in natural bin order.

The transform
~~~~~~~~~~~~~

Twiddles
   For an angle ``theta`` the twiddle is
   ``T(theta) = (floor(32768 cos theta + 0.5), floor(-32768 sin theta + 0.5))``,
   the rounded value of ``2^15 e^(-j theta)``. Its real part is 32768 only at
   ``theta = 0``, where the multiplier is bypassed with the same result.

Stage shift
   Each pass chooses a right shift ``s`` from the magnitude bound ``M`` of
   its input: ``s = min(3, max(0, bitlen(M) - 12))`` for radix-4 stages and
   the split and merge passes, and ``s = min(2, max(0, bitlen(M) - 13))`` for
   the radix-2 stage. The bound of a stage's input is tracked while the
   previous pass writes it. The bound of a transform's input is supplied by
   the unit that wrote the slot.

Forward complex transform (decimation in frequency)
   The 128-point DFT ``Z[k] = sum z[n] e^(-2 pi j n k / 128)`` is computed
   in place on natural-order input in four stages with spans
   ``L = 128, 32, 8`` (radix 4) and ``L = 2`` (radix 2). In a radix-4
   stage, for each group start ``g`` (a multiple of ``L``) and each
   ``i = 0 .. L/4 - 1``, the four words ``a_m = x[g + i + m L/4]`` give

   ::

      b0 = a0 + a1 + a2 + a3
      b1 = a0 - j a1 - a2 + j a3
      b2 = a0 - a1 + a2 - a3
      b3 = a0 + j a1 - a2 - j a3
      x[g + i + m L/4] = sat_16(rs(b_m * T(2 pi m i / L), 15 + s))

   with the sums exact and each part rounded once. The radix-2 stage
   replaces the pair ``(x[2n], x[2n+1])`` by
   ``(sat_16(rs(a0 + a1, s)), sat_16(rs(a0 - a1, s)))``. The result is in
   digit-reversed order.

Inverse complex transform (decimation in time)
   The unnormalized inverse ``z[n] = sum Z[k] e^(+2 pi j n k / 128)`` is
   computed in place on digit-reversed input, with the stages in the
   reverse order (radix 2 first, then spans 8, 32, 128) and the twiddle
   ahead of the butterfly:

   ::

      t_m = a_m * conj(T(2 pi m i / L))      (t0 = a0 * 32768)
      b0 = t0 + t1 + t2 + t3
      b1 = t0 + j t1 - t2 - j t3
      b2 = t0 - t1 + t2 - t3
      b3 = t0 - j t1 - t2 + j t3
      x[g + i + m L/4] = sat_16(rs(b_m, 15 + s))

   The result is in natural order.

Real split (after a forward transform)
   For each pair of slot words holding ``Z[k]`` and ``Z[128-k]``,
   ``k = 0 .. 64`` (``Z[128] = Z[0]``), with
   ``A = Z[k] + conj(Z[128-k])``, ``B = Z[k] - conj(Z[128-k])`` and
   ``Q_k = (floor(-32768 sin(2 pi k/256) + 0.5), floor(-32768 cos(2 pi k/256) + 0.5))``
   (the rounded ``-j 2^15 e^(-2 pi j k/256)``), bin ``k`` is
   ``X[k] = sat_16(rs(32768 A + B * Q_k, 15 + s))``. Bin ``128 - k`` is
   formed from the same two words with the roles exchanged. Word 0 gets
   ``(sat_16(rs(65536 (Z0.re + Z0.im), 15 + s)), sat_16(rs(65536 (Z0.re - Z0.im), 15 + s)))``
   and bin 64 is formed from ``Z[64]`` alone. Each output goes back to the
   slot word it came from, so the spectrum stays digit-reversed.

Real merge (ahead of an inverse transform)
   With ``A = X[k] + conj(X[128-k])``, ``B = X[k] - conj(X[128-k])`` and
   ``R_k = (floor(-32768 sin(2 pi k/256) + 0.5), floor(32768 cos(2 pi k/256) + 0.5))``
   (the rounded ``j 2^15 e^(+2 pi j k/256)``),
   ``Z[k] = sat_16(rs(32768 A + B * R_k, 15 + s))``. Word 0, which holds
   the real bins ``X0`` and ``X128``, gives
   ``Z[0] = (sat_16(rs(32768 (X0 + X128), 15 + s)), sat_16(rs(32768 (X0 - X128), 15 + s)))``.

Exponents
   A forward real transform of time data with exponent ``e_in`` gives a
   spectrum with ``e = e_in + s1 + s2 + s3 + s4 + s_split - 1``, where the
   true spectrum is the unnormalized 256-point DFT. An inverse real
   transform of a spectrum with exponent ``e_in`` gives time data whose true
   value is ``stored * 2^(e - 8)`` with
   ``e = e_in + s_merge + s1 + s2 + s3 + s4``. Exponents are held as 6-bit
   signed values.

The transform engine executes one complex transform plus its split or merge
pass per command, with one slot access per cycle: 256 accesses for each
stage and for the split or merge pass, 1,280 in all, and at most 1,400
cycles with pipeline turnarounds and stalls.

Reference path
~~~~~~~~~~~~~~

The reference block for hop ``h`` is the 256 samples of hops ``h-1`` and
``h`` (oldest first; before the first hop the older half is zero). The load
pass converts them to 16 bits (``e_in = 0``) and writes them into a free
slot, and the forward real transform gives ``X_h`` with exponent ``x_h``.
The ring store pass writes ``X_h`` into ring partition ``ptr`` (word pairs,
see Memories), records ``x_h`` in the partition's exponent register, and
updates the reference power.

Reference power, for each word ``k`` (bin ``k``; word 0 gives bin 0 from
``re`` and bin 128 from ``im``, each real):

::

   pw = satu_32(rs(re^2 + im^2, 14 - 2 x_h))
   P[k] = P[k] + floor((pw - P[k]) / 2^PSHIFT)

``P[0..127]`` is held in ``u_refm``; the power of bin 128, ``P128``, is held
in a register. The same pass adds the reference energy
``Ex = sum t^2`` over the 128 samples of hop ``h``.

Filter
~~~~~~

Partition ``p`` of channel ``c`` in hop ``h`` pairs the coefficients
``W[c][p]`` with the reference spectrum of hop ``h - p``, whose exponent is
``x_p``. Coefficients are 32-bit parts; their true value is
``W * 2^-24``. For each word ``k`` the lane forms

::

   A[k] = sum over p of (X[h-p][k] * W[c][p][k]) * 2^(x_p + 1)

exactly, in a 64-bit accumulator (word 0 in the real-pair mode: ``re``
times ``re`` and ``im`` times ``im``, no cross terms), and writes
``Y[k] = sat_16(rs(A[k], 26 + xmax))`` into the channel's slot, where
``xmax`` is the largest exponent of the 32 partitions in use. ``Y`` has the
exponent ``y = xmax + 1``. Exponents of partitions not yet written after a
clear are 0 and their spectra are zero.

Echo estimate, error and energies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The echo power pass updates ``Syy`` from ``Y`` (see Suppressor) before the
inverse transform. The inverse real transform of ``Y`` gives time data with
exponent ``e``. The error pass takes slot words 64 to 127 (block samples 128
to 255, hop samples ``j = 0 .. 127``) and the near-end samples ``d`` of the
channel:

::

   yhat[j] = sat_16(rs(stored[j], 8 - e))
   d16[j]  = sat_16(rs(d[j], 8))
   err[j]  = sat_16(d16[j] - yhat[j])

It writes ``err`` into words 64 to 127 and zero into words 0 to 63, and
accumulates ``Ed = sum d16^2``, ``Ey = sum yhat^2`` and ``Ee = sum err^2``.
The forward real transform of that block (``e_in = 0``) gives the error
spectrum ``E`` with exponent ``eE``.

Step size
~~~~~~~~~

For each word ``k`` of ``E`` the step-size unit computes the scaled error
``G[k]``:

::

   D = min(P[k] + DELTA, 2^32 - 1), and D = 1 where that is 0
   n = bitlen(D)
   m = floor(D / 2^(n-16)) for n >= 16, else D * 2^(16-n)     (15 <= log2 m < 16)
   r = floor((2^31 - 1) / m)                                   (32768 .. 65535)
   g = E[k] * r * MU                                           (each part, exact)

For word 0 the ``re`` part uses ``r0, n0`` from ``P[0]`` and the ``im``
part ``r128, n128`` from ``P128``; with ``n = max(n0, n128)`` the parts are
first aligned, ``g.re = rs(g.re, n - n0)`` and ``g.im = rs(g.im, n - n128)``.
Then

::

   sh = max(0, bitlen(max(|g.re|, |g.im|)) - 12)
   G.re = sat_13(rs(g.re, sh)),  G.im = sat_13(rs(g.im, sh))
   ge = min(31, max(-32, sh + eE - n))

``G[k]`` is stored in ``u_refm`` as ``{ge[5:0], G.re[12:0], G.im[12:0]}``.
It is written for every channel, adapting or not.

Update and constraint
~~~~~~~~~~~~~~~~~~~~~

If channel ``c`` adapts in hop ``h`` (see Double-talk detector), every
coefficient is updated:

::

   v  = conj(X[h-p][k]) * G[k]          (word 0: re*re and im*im)
   sW = min(30, max(-8, 21 - x_p - ge[k]))
   W  = sat_32(W + rs(v, sW))           (each part)

The constraint partition of hop ``h`` is ``q = h mod 32`` (``h`` counts hops
from the last clear, starting at 0). During the update the lane records the
magnitude bound ``mq`` of the new coefficients of ``q`` (with
``|-2^31| = 2^31``). The convert pass then writes
``Wq[k] = sat_16(rs(W[c][q][k], sw))`` with ``sw = max(0, bitlen(mq) - 15)``
into the channel's slot (digit-reversed). The engine's inverse real
transform gives the taps with exponent ``e1`` (``e_in = sw``). The mask pass
zeroes words 0 to 63 (taps 0 to 127) and keeps words 64 to 127 (taps 128 to
255, the wrap part), and the forward real transform (``e_in = e1 - 8``)
gives ``V`` with exponent ``ev``. The subtract pass applies

::

   W[c][q][k] = sat_32(W[c][q][k] - rs(V[k], -ev))      (each part; ev clamped to [-31, 31])

If channel ``c`` does not adapt in hop ``h``, its update, convert,
constraint and subtract are all skipped.

Double-talk detector
~~~~~~~~~~~~~~~~~~~~

For each channel, after its error pass:

::

   dt     = Ee * 256 > Ed * DTD_THRESH
   raw    = dt or hang != 0                 (hang before this hop)
   hang   = DTD_HANG if dt, else max(0, hang - 1)
   active = floor(Ex / 64) > REF_MIN
   if not raw:          freeze = 0, count = 0
   elif not active:     freeze = 1
   elif count + 1 >= FREEZE_MAX:  freeze = 0, count = 0
   else:                freeze = 1, count = count + 1
   adapt  = ADAPT_EN and (FORCE_ADAPT or not freeze)

The freeze limit exists because the energies alone cannot tell near-end
speech from a filter that has not converged: after a clear the estimate is
zero and the error equals the near-end signal, which looks like double
talk. With the reference active, a freeze therefore lasts at most
``FREEZE_MAX - 1`` hops, after which one hop adapts. ``FREEZE_MAX = 0``
behaves as 1 (never freeze while the reference is active).

Suppressor
~~~~~~~~~~

Spectra are kept per channel and bin as a log power in 8.8 format (256 per
octave), 16 bits unsigned. For a stored value ``v`` with exponent ``e``
(word 0: bin 0, the ``re`` part only):

::

   m = v.re^2 + v.im^2
   L = 0 if m = 0, else max(0, 256 (bitlen(m) - 1) + floor(m * 2^(9 - bitlen(m))) - 256 + 512 e)

``Syy[k] = Syy[k] + floor((L(Y[k]) - Syy[k]) / 2^SSHIFT)`` in the echo
power pass, and ``See[k]`` the same from ``E[k]`` in the step pass. The
gain of bin ``k`` follows from the new values:

::

   r = Syy[k] - See[k] + BETA          (BETA: log2(beta) in 8.8, signed)
   if r >= 0:  g = 0
   else:       i = floor(r / 256), f = r - 256 i
               g = max(0, 32768 - floor((256 + f) * 128 / 2^(-i)))
   gain[k] = max(FLOOR, min(g, 32767))

and the smoothed gain is
``gs[k] = floor((gain[k-1] + 2 gain[k] + gain[k+1] + 2) / 4)`` with
``gain[-1] = gain[1]`` and ``gain[128] = gain[127]``. Bin 128 takes
``gs[127]``. With suppression enabled,
``E'[k] = sat_16(rs(E[k] * gs[k], 15))`` for each part (word 0: ``re`` with
``gs[0]`` and ``im`` with ``gs[127]``, so word 0 is written last); with it
disabled ``E' = E``. ``E'`` keeps the exponent ``eE``.

Output
~~~~~~

The inverse real transform of ``E'`` gives time data with exponent ``e``;
the output pass writes ``o24 = sat_16(rs(stored[j], 8 - e)) * 256`` for the
samples of words 64 to 127 into the channel's field of ``u_samp``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Words x bits
     - Contents and address
   * - ``u_coef0`` .. ``u_coef7``
     - 2048 x 64
     - ``{W.re, W.im}``. With two lanes, bank ``b`` belongs to lane
       ``b / 4`` and holds partitions ``p`` with ``p mod 4 = b mod 4``;
       address ``{ch_in_lane, p / 4 (3 bits), k (7 bits)}``. With one lane,
       bank ``b`` holds ``p mod 8 = b``; address ``{channel (2), p / 8 (2), k (7)}``.
   * - ``u_ring``
     - 2048 x 64
     - address ``{partition slot (5), k / 2 (6)}``, word
       ``{X[2i].re, X[2i].im, X[2i+1].re, X[2i+1].im}`` (bins ``2i`` in the
       upper half). Slot ``ptr`` holds the newest hop; hop ``h - p`` is at
       slot ``(ptr - p) mod 32``.
   * - ``u_work0``, ``u_work1``
     - 256 x 32
     - two slots each, slot ``s`` at addresses ``128 s .. 128 s + 127``,
       word ``{re, im}``
   * - ``u_spec``
     - 512 x 32
     - address ``{channel (2), k (7)}``, word ``{Syy, See}``
   * - ``u_samp``
     - 512 x 64
     - address ``{buffer (1), frame (7), pair (1)}``, two samples a word
       (see below)
   * - ``u_refm``
     - 512 x 32
     - 0 to 255 reference samples (``{8'b0, sample}``, address
       ``{hop parity (1), n (7)}``), 256 to 383 ``P[k]``, 384 to 511 ``G[k]``
       of the channel being updated

A ``u_samp`` word holds two channels: bits 23:0 channel ``2 pair`` and bits
55:32 channel ``2 pair + 1``; bits 31:24 and 63:56 are zero. Output samples
overwrite the beam samples of their channel in place with a bit-masked
write, so the partner channel's beam samples stay intact until its own
error pass.

Each SRAM wrapper takes a read request and a write request with separate
addresses, registers the read data at the macro's pins (a read returns two
cycles after its request), disables the macro in test mode, and asserts that
no read and write come in the same cycle.

Memory clear
~~~~~~~~~~~~

After ``rst_n`` is released, and on a clear request taken between bursts,
the sequencer writes zero to every word that is read before it is written,
at most two deep macros in any cycle:

.. list-table::
   :header-rows: 1

   * - Phase
     - Memories written
     - Cycles
   * - A
     - ``u_refm``, ``u_spec``
     - 512
   * - B
     - coefficient banks, two at a time
     - 4 x 2,048
   * - C
     - ``u_ring``
     - 2,048

The streams accept transfers from the end of phase A, and the first burst
waits for phase C to end (10,752 cycles after the start). The clear also
resets the hop counter, ring pointer, partition exponents, ``P128``, the
detector's state and both stream interfaces' buffers, so that a clear
restarts the stream alignment exactly as a reset does.

Lanes
-----

Passes
~~~~~~

.. list-table::
   :header-rows: 1

   * - Pass
     - Order
     - Cycles
   * - Filter of channel ``c``
     - for word pair ``i`` (0..63), partition ``p`` (0..31), bin ``k = 2i, 2i+1``
     - 4,096
   * - Update of channel ``c``
     - the same order, each coefficient read, updated and written back
     - 4,096
   * - Convert of partition ``q``
     - ``k = 0 .. 127``, one read a cycle, slot writes
     - 128
   * - Subtract of partition ``q``
     - ``k = 0 .. 127``, reads on even cycles, writes on odd cycles
     - 256

In the filter and update order each cycle reads one coefficient from bank
``p mod 4`` (``p mod 8`` with one lane), and every second cycle one ring
word, which serves the two bins of a pair. With two lanes, lane 0 owns the
ring's read port on even cycles and lane 1 on odd cycles. ``G[k]`` is read
from ``u_refm`` once per pair and bin.

Read-to-write latency
~~~~~~~~~~~~~~~~~~~~~

The update writes a coefficient back exactly ``RW_LATENCY = 5`` cycles
after its read request: two cycles to the wrapper's output register, one
read transport register, the saturating add, and one write transport
register ahead of the bank. A read at cycle ``t`` goes to bank
``floor(t/2) mod N`` (``N`` banks per lane); the write-back of the read at
``t - 5`` goes to a bank two or three pair slots earlier, never a multiple
of ``N`` away. Any latency with ``L mod 2N`` in ``2 .. 2N - 2`` would serve.
The subtract pass alternates reads and writes, and an odd latency puts every
write-back on a write cycle. A lane starts a pass only once its write
pipeline is empty, so no write-back of one pass meets a read of the next.

Engine passes
-------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Slot accesses
     - Other memories
     - Cycles (about)
   * - Reference load
     - 128 writes
     - 256 ``u_refm`` reads
     - 270
   * - Ring store and power
     - 128 reads
     - 64 ring writes, 128 + 128 ``u_refm``
     - 270
   * - Echo power
     - 128 reads
     - 128 + 128 ``u_spec``
     - 270
   * - Error
     - 64 reads, 128 writes
     - 128 ``u_samp`` reads
     - 200
   * - Step and suppression
     - 128 reads, 128 writes
     - 128 + 128 ``u_refm``, 128 + 128 ``u_spec``
     - 270
   * - Output
     - 64 reads
     - 128 ``u_samp`` writes
     - 140
   * - Mask
     - 64 reads, 64 writes
     - none
     - 140
   * - Transform (with split or merge)
     - 1,280
     -
     - 1,300 to 1,400

The unit that writes a slot reports the magnitude bound of what it wrote,
and the sequencer hands it to the next transform of that slot.

Schedule
--------

Work slots
~~~~~~~~~~

The four slots are ``S0 = u_work0`` slot 0, ``S1 = u_work1`` slot 0,
``S2 = u_work0`` slot 1 and ``S3 = u_work1`` slot 1. Channel ``c`` uses slot
``S_c`` for its filter output, its whole engine chain and its constraint.
The reference transform uses ``S0`` before the burst. The lanes have
priority on the work memories; an engine access to a memory that a lane
uses in the same cycle waits one cycle.

Tasks
~~~~~

The reference transform of hop ``h`` starts as soon as its 128 reference
samples are stored, the memory clear has ended and the previous burst has
ended. Its ring store, which applies PSHIFT, waits for the configuration
snapshot of hop ``h``, taken once the beam frames of hop ``h`` are stored. The burst for hop ``h`` follows the
ring store and keeps that snapshot (see Control).

.. list-table::
   :header-rows: 1

   * - Resource
     - Task order within a burst
   * - Engine
     - ``P0, P1, P2, P3, C0, C1, C2, C3``
   * - Lane ``l`` (two lanes)
     - ``F(l), F(l+2), U(l), K(l), U(l+2), K(l+2), B(l), B(l+2)``
   * - Lane 0 (one lane)
     - ``F0 .. F3, U0, K0, U1, K1, U2, K2, U3, K3, B0 .. B3``

``F(c)`` is the filter pass, ``P(c)`` the engine chain of the channel (echo
power, inverse transform, error, forward transform, step and suppression,
inverse transform, output), ``U(c)`` the update, ``K(c)`` the convert,
``C(c)`` the constraint chain (inverse transform, mask, forward
transform) and ``B(c)`` the subtract. Each task starts when the one before
it on its resource has ended and:

* ``P(c)`` when ``F(c)`` has ended; its step pass waits until ``U(c-1)`` has
  ended or been skipped, because ``u_refm`` holds one channel's ``G``;
* ``U(c)`` when the step pass of ``P(c)`` has ended;
* ``K(c)`` when ``P(c)`` has ended (the slot is free);
* ``C(c)`` when ``K(c)`` has ended; ``B(c)`` when ``C(c)`` has ended.

``U, K, C, B`` of a channel that does not adapt are skipped. The output
frames of the hop are released to the output stream when ``P3`` has ended,
and the burst ends when every task has ended or been skipped.

Latency
~~~~~~~

With one lane the lane is the critical resource. The filter passes of the
four channels take 4 x 4,108 cycles, and ``P3``, the last engine chain,
cannot reach its step pass before the update of channel 2 has ended, so the
output pass of channel 3 ends about 33,000 cycles after the burst starts.
The reference transform adds about 1,900 cycles when the last reference
sample arrives together with the last beam frame. With two lanes the engine
is critical instead and the latency falls to about 25,000 cycles. Run
channel after channel, the same work would take about 63,000 cycles, over
the 46,080-cycle limit.

RTL freeze
----------

The RTL is frozen with ``LANES = 1``. The outline is fixed from the frozen
netlist for 53.00% starting utilization at an aspect of 5:1, and the supply
taps follow from it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 7,326.72 x 1,481.76 um
   * - Core
     - 7,312.32 x 1,466.64 um
   * - VDD taps, TopMetal1
     - x = 915.84, 2,747.52, 4,579.20 and 6,410.88 um at y = 740.88 um
   * - VSS taps, TopMetal1
     - 15 um east of each VDD tap

A later change of the RTL needs a reason from a report, a review or a failing
test, and is recorded with it. The one change so far gates HOP, FREEZE and
HOPS with the synchronized READY in the register file's read decode, for
the bench's back-to-back reads of STATUS and HOPS across the fall of READY
(run record of release 1.2).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Latency, schedule model
     - Burst, schedule model
     - Latency, testbench
   * - 1
     - 33,648 to 34,448
     - 43,097 to 44,532
     - 33,673 (``+test=conference``)
   * - 2
     - 25,434 to 26,486
     - 34,883 to 36,570
     - 25,453

The model's range spans transforms of 1,300 and 1,400 cycles; the engine
takes 1,290.

Control
-------

Command microprogram
~~~~~~~~~~~~~~~~~~~~

The sequencer runs the engine from a table of chains. Each entry starts one
command of the transform engine or of the pass unit on the slot of the
chain's channel (``S0`` for the reference chain). The slot's bound and
exponent registers supply ``bound_in`` and ``exp_in``, and a command that
writes the slot replaces them with the unit's results when it ends.

.. list-table::
   :header-rows: 1

   * - Chain
     - Commands
     - Results kept
   * - Reference (hop ``h``)
     - reference load, forward transform, ring store
     - bound of the load, exponent of the transform, partition exponent of
       ring slot ``h mod 32``
   * - ``P(c)``
     - echo power, inverse transform, error, forward transform, step and
       suppression, inverse transform, output
     - bound and exponent after the error and the step pass, exponent after
       each transform
   * - ``C(c)``
     - inverse transform, mask, forward transform
     - bound and exponent of the mask, ``ev`` from the last transform

The engine queue is ``P0 .. P3, C0 .. C3``. The lane queues are those of the
Schedule section. The start conditions are:

.. list-table::
   :header-rows: 1

   * - Task
     - Starts when
   * - ``P(c)``
     - ``F(c)`` has ended
   * - step pass of ``P(c)``, ``c > 0``
     - ``U(c-1)`` has ended, or channel ``c-1`` does not adapt
   * - ``U(c)``
     - the step pass of ``P(c)`` has ended
   * - ``K(c)``
     - ``P(c)`` has ended
   * - ``C(c)``
     - ``K(c)`` has ended
   * - ``B(c)``
     - the engine queue has ended, so that no engine access meets the
       subtract pass's reads of a work memory

``U``, ``K``, ``C`` and ``B`` of a channel whose ``adapt`` is low after its
error pass are skipped. A task starts only while its unit is idle, one cycle
after the sequencer has raised that unit's clock enable.

After a filter pass the slot holds ``Y`` with the exponent ``xmax + 1``, and
after a convert pass ``Wq`` with the exponent ``sw``. The lane reports the
bound of both through ``y_bound``. ``xmax`` is the largest of the 32
partition exponents, formed in two register stages from the exponent
registers, which are written at the end of each ring store and set to zero
by the memory clear. A burst starts no earlier than the third cycle after the
ring store ends, so that ``xmax`` already includes the newest partition.

Snapshot timing
~~~~~~~~~~~~~~~

The reference transform of hop ``h`` starts as soon as its samples are stored,
the memory clear has ended and the previous burst has ended, and runs the reference load and the forward
transform. Its ring store waits for the beam frames of hop ``h``: once they
are stored, the sequencer requests the snapshot of hop ``h``, and the ring
store starts when the snapshot has been accepted, because the power update
already applies ``PSHIFT`` of hop ``h``. The burst follows the ring store and
keeps that snapshot. A write therefore applies from the first hop whose beam
frames are completed after the write. The snapshot takes about 21 core cycles
and the ring store about 270, which is all that the latency gains when the
beams end after the reference. When both end together, the snapshot runs
under the forward transform.

A clear request is also taken while the ring store waits for the beams, so
that a beam source that stops can never hold a clear back.

The register file stalls every write, configuration or not, from the cycle
after it sees the synchronized request until the request falls. Reads never
wait. A snapshot is accepted only if the synchronized ``presetn`` stayed
high from the request until four core cycles after the acknowledge fell.
Otherwise the request is repeated once the APB domain is out of reset and
the old acknowledge has fallen. A core reset returns the core's copy of the
settings to the register defaults.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - snapshot request, acknowledge
     - core to APB, APB to core
     - synchronizer, four-phase
   * - settings (143 bits)
     - APB to core
     - qualified, captured while the synchronized acknowledge is high
   * - clear request, acknowledge
     - APB to core, core to APB
     - synchronizer, four-phase
   * - status request, acknowledge
     - core to APB, APB to core
     - synchronizer, four-phase
   * - HOPS and FREEZE (36 bits)
     - core to APB
     - qualified, captured on the rise of the synchronized request
   * - READY
     - core to APB
     - synchronizer
   * - each domain's synchronized reset
     - both ways
     - synchronizer, read as a level

The status crossing uses a level handshake rather than a toggle, so a reset
of the core, which clears the request, can never set ``IRQ_STATUS.BURST``.
A status request is withdrawn when the APB domain is seen in reset, and the
status of a burst that ends while ``presetn`` is low is dropped. HOPS and
STATUS read zero while the synchronized READY is low.

A clear request is raised only while the old acknowledge is low, so an
acknowledge left from before a reset of either domain never retires a new
request. A request that the core sees during phase A of a clear is served by
that clear, so a request written before or during a core reset runs one
clear, not two. A request first seen in phase B or C runs one more clear
after it.

``IRQ_STATUS.READY`` is set on every rise of the synchronized READY,
including the one after ``presetn`` alone, when READY is seen rising from the
reset value of its synchronizer.

Clock gates
~~~~~~~~~~~

Each lane has a gate, and the transform engine shares one gate with the pass
unit. The sequencer, streams, register file and memories run ungated.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
   * - lane ``l``
     - the launch cycle before ``start``, ``start``, ``busy``, and 16 cycles
       after ``busy`` falls
   * - engine
     - the same for the transform engine and the pass unit, and phase A of
       the memory clear, while the pass unit's ``clear`` input is high

The 16-cycle tail covers every write-back pipeline that drains after
``done``. ``scan_en`` drives the gates' test enable.

Memory priorities
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Order
   * - ``u_coef0`` .. ``u_coef7``
     - memory clear, owning lane
   * - ``u_ring``
     - memory clear, ring store write, lane reads (lane 0 on even and lane 1
       on odd cycles with two lanes)
   * - ``u_work0``, ``u_work1``
     - lane, then the engine, whose ``work_gnt`` falls in that cycle
   * - ``u_spec``
     - memory clear, pass unit
   * - ``u_samp``
     - pass unit, then stream out and stream in in turn
   * - ``u_refm``
     - memory clear, lane ``G`` reads, pass unit, stream in

The ring store and the lane reads never meet, because the reference
transform waits for the previous burst to end. Lane reads of ``u_refm`` and
pass-unit accesses never meet either, because ``U(c)`` and the step pass of
``P(c+1)`` are ordered. With two lanes, lane 0 uses only ``u_work0`` and lane
1 only ``u_work1``.

Streams
~~~~~~~

The stream interfaces hold one beam frame and one reference sample in a
register and write them below the pass unit. A beam frame takes two
``u_samp`` writes, so the beam port accepts at most one frame every three
cycles. The output stream needs two ``u_samp`` reads a frame and keeps at
most three frames open, one in the output register and two in a queue behind
it. The reads of the next frame start when a frame leaves, so after a stall
the three open frames leave on consecutive cycles and the fourth waits for
its own reads. The interface document gives the resulting frame spacing
under Latency and output timing. One frame a cycle cannot be reached through
the one 64-bit port of ``u_samp``.
When the output and the beam input both wait for ``u_samp`` they take turns,
because the output alone could fill every free cycle for a whole hop.

After a clear, half 1 of the reference samples stands for hop -1 and stays
taken until the reference load of hop 0 has read it. Samples of hop ``h + 1``
go to the half that the reference load of hop ``h`` released.

Reset and clear
~~~~~~~~~~~~~~~

A core reset or a clear takes 10,752 cycles: 512 for phase A, 8,192 for
phase B and 2,048 for phase C. ``beam_ready`` and ``ref_ready`` rise from the
end of phase A, and READY from the end of phase C. An APB access whose setup
phase falls while the APB reset synchronizer is still releasing completes
after the release with its own address, because the address register also
loads in wait states.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift, capture
   * - Core
     - ``clk``
     - 10.85 ns
     - 40 ns
   * - APB
     - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - 40 ns, asynchronous

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each
asserts asynchronously and is released through a two-stage synchronizer of
its own domain. Each reset must be held for at least four cycles of the
slower clock (80 ns in func, 160 ns in the test modes), so that the other
domain's synchronizer sees it and idles its half of every handshake. While
``rst_n`` is low and until phase A of the clear has ended, ``beam_ready``
and ``ref_ready`` are low and ``out_valid`` is low. While ``presetn`` is low,
``apb_ready`` is low.

The core holds no configuration of its own between bursts. Once the beam
frames of a hop are stored, and ahead of its ring store, the sequencer
requests a snapshot of the whole register set. The
register file holds its values stable from seeing the request until the
request falls, and stalls APB writes meanwhile. The snapshot is used only if
the APB domain was seen out of reset from the request until four cycles
after the acknowledge fell; otherwise it is taken again. So a ``presetn``
that asserts while the core samples the configuration bus can never leave
a mixed set in use.

A reset of the core alone clears the hop counter and both stream buffers,
and runs the memory clear; the next hop starts at sample 0 of both streams,
so both sources must restart from the same sample time (see the interface
document). A reset of the APB domain alone returns the registers to their
defaults; the next burst uses those defaults.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - free, timed at the test clock

Full scan uses ``sg13g2_sdfrbp_1`` and, for the flops of drive 2,
``sg13g2_sdfrbp_2`` in eight chains: seven on ``clk``,
balanced within 10%, and one on ``pclk``. No chain ends on a synchronizer's
first stage. Clock gates take ``scan_en`` on their test enable, scan
outputs are gated by ``test_mode``, and the SRAMs are disabled in test
mode.

Size
----

The first synthesis of the full RTL at the slow corner gave 89,002 cells
with two lanes and 62,030 with one (buffers included; each lane is about
20,000 cells, the transform engine about 10,400 and the element-wise passes
about 19,600). ``LANES`` is therefore 1, the value nearest the planned size,
and the lane serves all four channels with partition ``p`` in bank
``p mod 8``. The schedule model gives a hop latency of 33,648 to 34,448
cycles and a burst of 43,100 to 44,500 cycles with one lane, within the
46,080-cycle limit.
