Whetstone-SCRX specification
============================

Whetstone-SCRX (``scrx``) is the subcarrier-selective receiver of a point-to-multipoint coherent leaf DSP. It takes
dual-polarization capture from the ADC interface block, tunes up to four of the eight 125 MHz subcarrier slots in its
1 GHz window, equalizes each tuned subcarrier with a time-shared 2x2 MIMO equalizer, and sends 64-symbol bursts to
carrier recovery. It is hardened on ASAP7 as one flat block, clocked at 1.0 GHz, with four tap macros and two burst
macros.

This document defines the function exactly enough for the reference model in ``model/`` and the RTL in ``rtl/`` to
agree bit for bit and cycle for cycle at the ports. Port lists, the packet format and the outcome of colliding requests
are in :doc:`interface`, and the floorplan, clocking and budgets in :doc:`physical_plan`.

Notation
--------

Every value is a two's complement integer. Two operations are used at every stage.

``rnd(v, n)``
   Round half up: ``floor((v + 2**(n-1)) / 2**n)`` for ``n >= 1``, and ``v`` for ``n = 0``. In RTL this is an
   arithmetic right shift of ``v + 2**(n-1)``.

``sat(v, b)``
   Saturate to ``b`` bits: ``v`` clamped to ``[-2**(b-1), 2**(b-1) - 1]``.

A complex value is written ``(re, im)``. ``conj((re, im)) = (re, -im)``. Complex products are computed exactly, with no
intermediate rounding, before the stage's ``rnd`` and ``sat``.

Time reference
--------------

The block has one clock, ``clk``. Edges are numbered, and *cycle t* is the clock period that ends with edge ``E(t)``.
An input value "in cycle t" is the value that the block samples at ``E(t)``. An output value "in cycle t" is the value
that the environment samples at ``E(t)``.

``rst_n`` is synchronous and active low. Let ``E(r)`` be the first edge at which ``rst_n`` is sampled high after being
sampled low. The block's time origin is ``t = 0`` at edge ``E(r + 20)``. From then on:

* ``cfg_tready`` is 1 in every cycle ``t >= 0`` until the next reset.
* The frame phase is ``t mod 8``, and the symbol count is ``S(t) = floor(t / 8) mod 2**16``.
* Burst ``B`` is the set of frames ``64B`` to ``64B + 63``, and its boundary is ``t = 512B``.

The 20 cycles between ``E(r)`` and ``t = 0`` hold the reset pipeline and the tap initialization. Capture sampled before
``t = 0`` is ignored.

Capture
-------

In each cycle ``t >= 0`` the block samples ``cap_tdata`` as four signed bytes ``{Y_Q, Y_I, X_Q, X_I}`` (X in bits
7:0). When ``cap_tvalid`` is 0 in that cycle the sample is zero in all four bytes. The two polarizations of capture
sample ``t`` are ``x_0[t] = (X_I, X_Q)`` and ``x_1[t] = (Y_I, Y_Q)``.

Numerically controlled oscillator
---------------------------------

Each channel ``c`` has a 24-bit phase ``phi_c[t]``. When a hop is applied to channel ``c`` at the boundary of burst
``B`` with frequency word ``W`` (24 bits), then for every capture sample ``t >= 512B`` until the next applied hop of the
channel::

   phi_c[t] = (W * (t - 512B)) mod 2**24

The phase index is ``i = phi[23:14]`` (10 bits). The sine table ``T[k]``, ``k = 0 .. 255``, holds
``floor(511 * sin(2*pi*(2k + 1) / 2048) + 0.5)``, a quarter wave sampled half a step off the axes, so no entry is
exactly at zero or at the peak. With ``q = i[9:8]`` and ``k = i[7:0]``:

===  ================
q    ``SIN(i)``
===  ================
0    ``T[k]``
1    ``T[255 - k]``
2    ``-T[k]``
3    ``-T[255 - k]``
===  ================

The oscillator gives ``C = SIN((i + 256) mod 1024)`` and ``S = SIN(i)``, both 10-bit signed in ``[-511, 511]``.

Mixer
-----

Each channel shifts both polarizations down by its oscillator. For polarization ``p`` with ``x_p[t] = (a, b)``::

   re = a*C + b*S
   im = b*C - a*S
   m_p[t] = (sat(rnd(re, 7), 10), sat(rnd(im, 7), 10))

This is the product with ``exp(-j*theta)``. Full-scale capture saturates the mixer.

Half-band decimators
--------------------

Two fixed half-band stages decimate by two each. Both use the 11 coefficients ``h = [3, 0, -25, 0, 150, 256, 150, 0,
-25, 0, 3]`` (sum 512), applied separately to the real and imaginary parts of each polarization::

   u_p[m] = sat(rnd(sum_k h[k] * m_p[2m - k], 9), 10)        k = 0 .. 10
   w_p[r] = sat(rnd(sum_k h[k] * u_p[2r - k], 9), 10)

The decimation phase is fixed by the time origin: stage 1 keeps even mixer indices and stage 2 keeps even stage-1
indices, so ``w_p[r]`` ends on capture sample ``4r``. Samples with negative index are zero. Each coefficient is a sum
of shifts (``150 = 128 + 16 + 4 + 2``, ``25 = 16 + 8 + 1``), and the zero taps are not built.

Equalizer
---------

``EQ_TAPS`` (written ``N``) is the number of T/2-spaced complex taps per filter, 3 to 6. The tap width is
``TW = min(16, floor(32 / ceil(N/2)))`` and a unit tap is ``2**(TW - 2)``. So 3 or 4 taps are 16 bits (unit 16384), and
5 or 6 taps are 10 bits (unit 256).

The window of channel ``c`` for symbol ``f`` (the frame index ``floor(t/8)``, not wrapped) is the ``N`` newest
stage-2 samples ending at ``w[2f - 3]``::

   s_q[k] = w_q[2f - 3 - k]        q = 0 (X), 1 (Y), k = 0 .. N-1

Every channel's window ends on the same sample index in the same frame. The output of row ``p`` (output polarization
``p``) is::

   acc_p = sum_q sum_k h_pq[k] * s_q[k]                       (complex, exact)
   y_p   = (sat(rnd(re(acc_p), TW), 8), sat(rnd(im(acc_p), TW), 8))

The shift of ``TW`` gives a unit main tap a gain of 1/4 from stage-2 samples, so an 8-bit capture amplitude comes out at
about the same 8-bit amplitude.

The taps ``h_pq[k]`` are those of the bank of the channel's slot in frame ``f`` (see below), as updated by every
update that takes effect before symbol ``f``.

Slicer, error and LMS update
----------------------------

Symbol ``f`` of channel ``c`` is an *update symbol* when ``(f + c) mod 4 = 0``, so exactly one channel updates in each
frame. An update symbol updates the taps only if the channel is active and not in its fill burst in frame ``f``.

For each row ``p`` the decision is QPSK at level 32 and the error is 9-bit::

   d_p = (re(y_p) >= 0 ? 32 : -32,  im(y_p) >= 0 ? 32 : -32)
   e_p = d_p - y_p

The channel's step size ``mu`` (0 to 15) is the one in force in frame ``f``. Every tap of row ``p`` is updated from the
same window that the filter used::

   g          = e_p * conj(s_q[k])                            (complex, exact)
   h_pq[k]'   = (sat(re(h_pq[k]) + rnd(re(g), mu), TW),  sat(im(h_pq[k]) + rnd(im(g), mu), TW))

where ``h_pq[k]`` is the value that symbol ``f`` read. The new row is written back to the bank that symbol ``f`` read,
even if the channel has left that slot since. It is seen by reads of symbol ``f + 2`` and later, and never by symbol
``f + 1``.

In the RTL the write reaches the macros exactly 15 cycles after the row's read, and 6 cycles after its error is
registered. Fifteen is odd, so a write of row ``p`` always falls in a cycle that reads the other row and never meets a
read of the same word, even when a slot passes to another channel at a boundary.

Decision-directed adaptation is not guaranteed to separate the polarizations. Near a 45 degree polarization rotation,
or with the carrier 45 degrees from a QPSK axis, a row can settle on a mixture or both rows on one polarization. The
slot's bank keeps such taps across hops until a reset writes identity taps again.

The taps follow a residual carrier offset only through the update. Keep the carrier within 10 kHz of the frequency
that ``W`` sets.

Tap storage and initialization
------------------------------

Each slot has one bank of taps in the four tap macros. Row ``p`` of slot ``s`` is at word address ``{s, p}`` (6 bits,
slot in bits 3:1). Macro ``2q + h`` holds half ``h`` of filter ``h_pq``: taps ``0 .. ceil(N/2) - 1`` for ``h = 0`` and
the rest for ``h = 1``. Tap ``j`` of a half is stored in bits ``[2*TW*j +: 2*TW]`` as ``{im, re}``, and unused bits
are 0. Words with address bits 5:4 not zero are never used.

After every reset the block writes identity taps into all 16 used words of every macro, so every bank starts as: ``h_00`` and ``h_11`` have the unit
tap at index ``M = floor((N - 1) / 2)`` and every other tap is 0. The writes end before ``t = 0``.

Channels, slots and hops
------------------------

Each channel is either idle or active on one slot. After reset all four channels are idle and hold no slot. A channel's
state (active, slot, frequency word, step size, fill) changes only at burst boundaries, and applies to the whole burst.

A configuration packet (format in :doc:`interface`) requests a hop of one channel: to a slot with a frequency word and
a step size, or to idle. It carries a 16-bit symbol count ``H``. Each channel holds at most one pending hop, and a newer
packet for the channel replaces it at once.

In cycle ``t = 512B - 15`` every pending hop whose packet's last word was accepted in a cycle ``t <= 512B - 16``, and
whose count is reached at the boundary's symbol count, that is ``(64B - H) mod 2**16 < 2**15``, leaves the pending
store and is due at boundary ``B``. A packet accepted after that cycle becomes a new pending hop for a later boundary
and does not withdraw a due hop. At the boundary the due hops are decided in channel order 0 to 3, and each one is:

* An idle hop: the channel becomes idle and releases its slot. The slot field is ignored, and an idle hop is never
  discarded. An idle hop for an idle channel changes nothing.
* A slot hop to a slot that another channel holds at that moment, after the lower-numbered channels' hops of this
  boundary: discarded. The channel keeps its state.
* Any other slot hop: applied. The channel holds the new slot (it may be its current slot) with the new word and step
  size, the oscillator restarts at phase 0 on capture sample ``512B``, and burst ``B`` of the channel is its fill burst.

A slot is therefore never held by two channels. The other channels are not touched by a hop.

Bursts and output
-----------------

Symbol ``f`` of an active channel is written into burst ``floor(f / 64)`` of that channel. Its 32-bit word is
``{Y_Q, Y_I, X_Q, X_I} = {im(y_1), re(y_1), im(y_0), re(y_0)}``, and beat ``k`` (0 to 31) of the burst is
``{word(64B + 2k + 1), word(64B + 2k)}``. In a fill burst every beat's data is 0, and ``out_tuser`` is 1.

The bursts of burst ``B`` leave after boundary ``B + 1``, one for each channel that was active in burst ``B``, back to
back in channel order. Beat ``k`` of the ``j``-th of them (``j = 0`` for the lowest channel) is in cycle
``512(B + 1) + 32 + 32j + k``, with:

==============  =====================================================
Signal          Value
==============  =====================================================
``out_tvalid``  1
``out_tdata``   the beat, or 0 in a fill burst
``out_tlast``   1 on beat 31
``out_tdest``   the channel's slot in burst ``B``
``out_tid``     the channel
``out_tuser``   1 if burst ``B`` is the channel's fill burst
==============  =====================================================

In every other cycle all output signals are 0. A channel that goes idle at boundary ``B + 1`` still sends burst ``B``,
and a channel that becomes active at ``B`` sends its fill burst after ``B + 1``. Each active channel therefore sends
one burst every 512 cycles.

Reset
-----

A reset clears the whole block and discards every pending hop, burst and packet. If ``rst_n`` is first sampled low at
``E(x)``, a configuration word accepted at ``E(x)`` is lost with the rest of its packet, ``cfg_tready`` is 0 from cycle
``x + 1`` on, and every ``out_*`` signal is 0 from cycle ``x + 1`` until the reset ends, as the AXI4-Stream reset
rule asks of ``out_tvalid``. The time origin restarts as above when reset ends.

Clock gating
------------

Each channel lane (per-channel capture register, oscillator, mixer, half-bands and window) runs behind its own clock
gates, and the equalizer behind its own. A gated unit has one clock-gate wrapper for each placement region that it
covers, all driven by the unit's one enable register, so that each gate drives a region-local clock tree (review item
R14): two for each lane (the capture register, oscillator and mixers; the half-bands, delay line and window) and one for
each equalizer multiply group, which also clocks that group's tap macro and the registers at its pins, with the shared
pipeline, combine, slicer and error logic on group 0's gate. The gates of one unit open and close together, so the
split changes no cycle of any register. A lane's gate is open while its channel is active, from one cycle before the
boundary at which the channel becomes active until one cycle after the boundary at which it goes idle. The equalizer's
gates are open while any channel is active and until every update and symbol of the last active burst is written. Every
gate is open while the reset is asserted, so the synchronous reset reaches every flip-flop. The port registers, the
configuration receiver, the hop controller and the output are never gated.

Gating changes no output. A lane that was gated keeps stale samples, but an activation always starts with a fill burst
whose data is 0, and its first real symbol (``f = 64(B+1)``) uses only samples from ``t >= 512B + 400``.

Implementation size
-------------------

The requirements give about 52,000 placed cells as an estimate. The full function, with ``EQ_TAPS`` at its smallest
value of 3 and the half-band arithmetic shared between I and Q, synthesizes to about 113,000 ASAP7 cells and routes to
about 125,000 at 1.0 GHz. That is the corrected planned size. It is reached without padding and without cutting
function, and the derivation from the synthesis runs is in the physical plan (``doc/physical_plan.rst``, "Corrected
planned size"). The locked ``cells`` figure of sign-off (104,000) bounds synthesis only.
