Whetstone-SCRX interface
========================

The block has one clock, one synchronous reset and three AXI4-Stream interfaces: capture in, configuration in and
bursts out. None of them can stall the datapath. Capture and output have no ready signal, and the configuration port
is ready in every cycle outside reset. Times and the function behind each field are defined in :doc:`specification`, and the port budgets in
:doc:`integration`.

Ports
-----

========================  =====  ===  =====  ================================================================
Port                      Width  Dir  Edge   Use
========================  =====  ===  =====  ================================================================
``clk``                   1      in   north  Core clock, 1.0 GHz, at the centre of the north edge
``rst_n``                 1      in   north  Synchronous reset, active low
``cap_tdata``             32     in   west   ``{Y_Q, Y_I, X_Q, X_I}``, signed bytes, X_I in bits 7:0
``cap_tvalid``            1      in   west   Sample valid. A cycle with 0 feeds a zero sample
``cfg_tdata``             32     in   north  Configuration word
``cfg_tvalid``            1      in   north  Word valid
``cfg_tlast``             1      in   north  Last word of a packet
``cfg_tready``            1      out  north  1 in every cycle from ``t = 0`` until the next reset
``out_tdata``             64     out  east   Two symbols, ``{word(2k+1), word(2k)}``
``out_tvalid``            1      out  east   Beat valid. Carrier recovery must take every beat
``out_tlast``             1      out  east   Beat 31 of a burst
``out_tdest``             3      out  east   Slot of the burst
``out_tid``               2      out  east   Channel of the burst
``out_tuser``             1      out  east   Fill burst (data is 0)
``scan_en``               1      in   south  Scan shift enable, 0 in functional operation
``scan_in``               16     in   south  Scan chain inputs
``scan_out``              16     out  south  Scan chain outputs
========================  =====  ===  =====  ================================================================

Every output is driven from a register. In any cycle without a beat, every ``out_*`` signal is 0.

Configuration packet
--------------------

A packet is three words, the last with ``cfg_tlast`` set. A word is accepted in a cycle in which both ``cfg_tvalid``
and ``cfg_tready`` are 1.

====  =======  ============================================================
Word  Bits     Field
====  =======  ============================================================
0     31:24    Packet type, must be ``0x48``
0     23:20    Step size ``mu``, 0 to 15. With capture at the decision level, mu 0 makes the update diverge with
               16-bit taps, and mu 0 to 7 with 10-bit taps. Each doubling of the capture level needs a mu about two
               higher.
0     16       Idle. When 1 the channel goes idle, and slot, word and step size are ignored
0     10:8     Slot, 0 to 7
0     1:0      Channel, 0 to 3
1     23:0     Frequency word ``W``
2     15:0     Hop symbol count ``H``
====  =======  ============================================================

Bits that the table does not name are ignored. For slot ``k`` of the usual plan (slot centres at ``(k - 3.5) * 125``
MHz) the frequency word is ``(k - 3.5) * 2**21 mod 2**24``.

A packet is malformed and dropped whole when its type is not ``0x48``, when ``cfg_tlast`` is set on word 0 or 1, or when
it is not set on word 2. After a missing ``cfg_tlast`` the receiver drops every word up to and including the next word
with ``cfg_tlast`` set, and then expects word 0 again. A malformed packet changes no pending hop.

The packet takes effect as a pending hop of its channel in the cycle after its last word is accepted. When and whether
it is applied is set out under "Channels, slots and hops" in :doc:`specification`.

Channel state
-------------

The block has no addressable registers. Its configuration is the state below, which the hop controller changes only
at burst boundaries.

====================  ========  =====================================================
State, per channel    Reset     Meaning
====================  ========  =====================================================
active                0         The channel tunes a slot and sends bursts
slot                  0         Slot held while active, and bank of its taps
word                  0         Oscillator frequency word
mu                    0         LMS step size
fill                  0         The current burst is the channel's fill burst
pending               none      At most one hop request and its packet time
====================  ========  =====================================================

Output beats
------------

A burst is 32 beats of one channel. Beat ``k`` carries symbols ``2k`` (bits 31:0) and ``2k + 1`` (bits 63:32) of the
burst, each as ``{Y_Q, Y_I, X_Q, X_I}`` in signed bytes. ``out_tdest``, ``out_tid`` and ``out_tuser`` are constant over
a burst. After each boundary the bursts of the burst just finished leave back to back in channel order, starting 32
cycles after the boundary, so at most 128 of every 512 cycles carry a beat.

Reset
-----

``rst_n`` clears ``cfg_tready`` and the ``out_*`` port registers on the edge that first samples it low, and is
registered at its pin; the rest of the block is reset one cycle later from that registered copy.

* A configuration word accepted on the edge that first samples ``rst_n`` low is lost, with the rest of its packet.
* No beat leaves after that edge: every ``out_*`` signal, ``out_tvalid`` with them, is 0 from the next cycle until the
  reset ends. A burst cut by reset is not resent.
* The tap macros are written with identity taps after the reset ends. ``cfg_tready`` rises 20 cycles after the first
  edge that samples ``rst_n`` high (``t = 0``), and a word presented in the first cycle after reset is accepted then.
* Capture is ignored until ``t = 0``. All channels are idle and no hop is pending.
* ``rst_n`` must be held low for at least two cycles.

Requests that meet
------------------

========================================================  =================================================================
Case                                                      Outcome
========================================================  =================================================================
Two hops at one boundary                                  Decided in channel order. A lower channel's hop that frees a slot
                                                          lets a higher channel take it at the same boundary, but not the
                                                          other way round
A hop to a slot that another channel holds                Discarded at the boundary. The channel keeps its slot, or stays idle
Two channels hop to one free slot at one boundary         The lower channel gets it, and the other hop is discarded
A hop to the channel's own slot                           Applied. The oscillator restarts and the burst is a fill burst
An idle hop with any slot field                           Applied. The slot is released for any later hop
A second packet for a channel with a pending hop          Replaces the pending hop as soon as it is accepted
A packet completed after ``t = 512B - 16``                Not decided at boundary ``B``. It waits for boundary ``B + 1``
A replacement accepted after ``t = 512B - 16``            The earlier hop, if due at ``B``, is already out of the pending
                                                          store and is decided at ``B``. The new packet waits for ``B + 1``
A hop count up to half the counter range ahead            Waits until the boundary's symbol count reaches it
A hop count more than half the counter range ahead        Counts as past, and the hop is decided at the next boundary
An LMS write and a FIR read of one tap word               Cannot meet. A write of row ``p`` is 15 cycles after its read, so
                                                          it falls in a cycle that reads row ``1 - p``
An LMS write into a bank after its channel hopped away    Completes into the old bank, which keeps the taps for the slot
A burst read and a burst write of one buffer              Cannot meet. The last write of burst ``B`` lands before cycle
                                                          ``512(B + 1) + 24``, and reads of its buffer start after that.
                                                          Writes of burst ``B + 1`` go to the other buffer
Capture during reset or initialization                    Ignored
A configuration word during reset or initialization       Not accepted (``cfg_tready`` is 0)
========================================================  =================================================================
