Integration notes
=================

``scrx`` is a flat hard block with a core of 220.536 x 157.68 um inside a 2.16 um margin, so its die is
224.856 x 162.0 um (36,427 um²). It runs from one 1.0 GHz clock. It takes capture from the ADC interface block on its
west edge, takes configuration packets and reset on its north edge, and sends 64-symbol bursts to carrier recovery on
its east edge. Its south edge carries the scan ports, and its south-west corner is left free for the chip's process
and thermal monitor. The LEF in the hand-off set is the final word on the outline and pins. Ports and their function
are listed in :doc:`interface`, and the placement inside the block is described in :doc:`physical_plan`.

Neighbours and port budgets
---------------------------

The block assumes that its neighbours sit close to its pins. The ADC interface abuts the west edge, carrier recovery
takes the east edge, and the configuration path comes from the management logic across the die. Every port budget
below is counted from the mean clock arrival at the block's registers. Your clock must therefore reach the
neighbouring registers in step with that mean arrival. The Liberty models give the arcs at the ``clk`` pin, with the
block's insertion delay included, so time the chip against them.

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 22 14 12

   * - Interface
     - Ports
     - Edge
     - Neighbour
     - Used outside
     - Left inside
   * - Capture
     - ``cap_tdata``, ``cap_tvalid``
     - west
     - ADC interface, abutting
     - 400 ps before the pins
     - 600 ps
   * - Configuration and reset
     - ``cfg_tdata``, ``cfg_tvalid``, ``cfg_tlast``, ``rst_n``
     - north
     - management path across the die
     - 550 ps before the pins
     - 450 ps
   * - Configuration ready
     - ``cfg_tready``
     - north
     - management path across the die
     - 550 ps after the pins
     - 450 ps
   * - Bursts
     - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tdest``, ``out_tid``, ``out_tuser``
     - east
     - carrier recovery
     - 450 ps after the pins
     - 550 ps
   * - Scan, in shift mode
     - ``scan_in``, ``scan_en``, ``scan_out``
     - south
     - test controller
     - 3.0 ns either side
     - 7.0 ns

The hold budget is 0 ps at every port. Inputs must stay stable until the clock edge at the block's registers, and the
outputs change no earlier than that edge. The block is timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and
every output loaded with 4 fF. A longer route or a larger load than that needs a repeater on your side.

Carrier recovery has no way to stall the block. ``out_tvalid`` has no ready beside it, because the capture stream
cannot be stopped, so your logic must take every beat in the cycle it is offered. After each burst boundary the bursts
of the active channels leave back to back in channel order, starting 32 cycles after the boundary. At most 128 of every
512 cycles carry a beat, and every ``out_*`` signal is 0 between beats.

Clock and reset
---------------

``clk`` enters at the centre of the north edge. It is the only clock, and the block has no asynchronous domain inside.
It runs at 1.0 GHz in functional mode and at 100 MHz for scan shift. The block is closed with 30 ps of setup
uncertainty and 8 ps of hold uncertainty on ``clk``, so the jitter of the clock that you deliver must fit within those
figures.

The block's own tree takes the clock from the pin to its registers. Balance your tree to the mean arrival at the
block's registers, from which every port budget counts:

======  ====================================  ==============================
Corner  Mean clock arrival at the registers    Spread of the port registers
======  ====================================  ==============================
SS      361.3 ps                              within 17.6 ps of the mean
TT      275.6 ps                              within 16.1 ps of the mean
FF      227.0 ps                              within 14.6 ps of the mean
======  ====================================  ==============================

These are sign-off's figures for run g1 and its Vt ECO run vt-g1 (release 1.3), with the clock pin driven by a
``BUFx4_ASAP7_75t_L``. The Liberty models of the
hand-off set carry the same tree as clock-tree-path arcs, which your timer applies when the clock is propagated.

``rst_n`` is synchronous to ``clk`` and active low. It is timed like a configuration input, so if your reset source is
asynchronous you must synchronize it to ``clk`` before the pin. Hold ``rst_n`` low for at least two cycles. The block
drops ``cfg_tready`` and clears every ``out_*`` port register in the cycle after it first samples ``rst_n`` low, and
resets the rest of its logic one cycle later from a register at the pin.

Start-up takes 20 cycles. After the first edge that samples ``rst_n`` high, the block writes identity taps into its tap
macros, and ``cfg_tready`` rises 20 cycles after that edge. The specification calls this cycle ``t = 0``. Capture
before it is ignored, every channel is idle, and no hop is pending. A reset discards every pending hop and a packet
in progress, and no beat leaves after the edge that first samples ``rst_n`` low: ``out_tvalid`` and every other ``out_*``
signal are 0 from the next cycle until the reset ends.

Driving a hop
-------------

A channel is tuned by a three-word configuration packet. The packet names the channel, the slot, the frequency word,
the LMS step size and the symbol count ``H`` at which the hop takes effect. The field layout is in :doc:`interface`.
``cfg_tready`` is high in every cycle after start-up, so a packet takes three cycles.

The block keeps no status that you can read. You must track its symbol count yourself, by counting ``clk`` cycles from
``t = 0``. The symbol count is ``floor(t / 8) mod 65536``, and burst boundary ``B`` is at ``t = 512B`` (symbol count
``64B``). While a channel is active the output shows the boundaries as well, because the first beat after a boundary
leaves 32 cycles after it.

As an example, to move channel 1 to slot 5 with step size 6 at burst boundary 10 (``t = 5120``), send:

=====  ==============  =================================================
Word   ``cfg_tdata``   Content
=====  ==============  =================================================
0      ``0x48600501``  type ``0x48``, step size 6, slot 5, channel 1
1      ``0x00300000``  frequency word of slot 5
2      ``0x00000280``  hop symbol count 640, that is 64 x 10
=====  ==============  =================================================

Set ``cfg_tlast`` on word 2 only. The last word must be accepted at ``t = 5104`` (16 cycles before the boundary) or
earlier, or the hop waits for the next boundary. The hop takes effect at the first boundary whose symbol count is at or
after ``H``, so a count already passed applies at the next boundary, as long as it is less than half the counter range
(32768 symbols) behind.

The frequency word sets where the oscillator tunes, and the slot names the bank of saved taps. Keep the two consistent,
because the taps of a slot only fit the subcarrier that was equalized with them. For the usual slot plan the words are:

====  =================  ==============
Slot  Centre (MHz)       Word
====  =================  ==============
0     -437.5             ``0x900000``
1     -312.5             ``0xB00000``
2     -187.5             ``0xD00000``
3     -62.5              ``0xF00000``
4     62.5               ``0x100000``
5     187.5              ``0x300000``
6     312.5              ``0x500000``
7     437.5              ``0x700000``
====  =================  ==============

You can see an applied hop at the output. In the example, burst 10 of channel 1 is its fill burst. It leaves after
boundary 11 with ``out_tid`` 1, ``out_tdest`` 5, ``out_tuser`` 1 and all data 0, and the first equalized burst of the
new slot leaves after boundary 12. A discarded or malformed request leaves the channel's bursts as they were.

To stop a channel, send a packet with the idle bit set, for example ``0x48010001`` as word 0 for channel 1. The slot,
word and step size are then ignored, but words 1 and 2 must still be sent, and word 2 still carries ``H``. The channel
sends its last complete burst and then nothing, and its slot is free for any later hop.

A few cases need care:

* A hop to a slot that another channel holds at the boundary is discarded. Hops are decided in channel order, so a
  slot released by a lower-numbered channel can be taken by a higher-numbered one at the same boundary. To pass a slot
  the other way, release it one boundary earlier.
* A second packet for a channel replaces its pending hop as soon as it is accepted. If the replacement's last word is
  accepted after ``t = 512B - 16``, it waits for the next boundary, and an earlier hop that was already due is still
  decided at this one.
* A hop to the channel's own slot restarts the oscillator and gives a fill burst, as any other hop does.

Keep-out for the process and thermal monitor
--------------------------------------------

A 30 x 30 um area at the south-west corner of the core (x and y from 2.16 to 32.16 um of the die) holds no cell and
no M1 to M7 shape of the block. You can place the process and thermal monitor there and wire it on M1 to M7. The area
lies against the west and south edges, and the nearest capture and scan pins are 35 um from the corner of the core, so
the monitor's wires can leave the block's outline directly. The block's M8 and M9 power straps pass over the area, so
keep the monitor's own routing below M8.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9 straps across the whole block: 2.0 um wide,
running north to south over the full core height, one pair every 6.0 um. ``VDD`` straps are centred at
x = 7.16 + 6.0k um (k = 0 to 35) and ``VSS`` straps at x = 4.16 + 6.0k um (k = 0 to 36), in die coordinates. Connect
the chip grid to all of them.

The block's static IR drop limit is 2% of the supply on each rail, counted from its supply feed points with those
points held at the ideal supply. The drop of your chip-level grid up to the feed points adds to it, so you must share
the chip's total drop budget between the two levels, with 2% of it taken by the block. The block's analysis adds
3 mW to each of its six SRAM macros on top of the power that their typical-only models give (about 5.3 mW each on
the workload), and takes the power of the standard cells from the activity of the testbench's workload run on the
final netlist.

The analysis assumes that the chip feeds the M9 straps from flip-chip bumps of 16 um in a regular array over the
whole block. The bumps stand in rows 50 um apart, and each row holds both rails, VDD and VSS alternating every 27 um,
with every row starting on the other rail than the row below. Each rail therefore has a bump every 54 um along a row
and one row in two, and both rails reach every edge of the block alike. Each bump feeds every M9 strap of its rail
that its pad covers, at three points 6 um apart along the strap. A grid fed over every strap along its whole length
shows much less drop than the real feed gives, so sign-off is given these points (``power.sources`` in
``signoff/scrx.toml``, written by ``flow/bumps.py``):

======  =========================================  =========================================
Row y   VDD bump centres, x (um)                   VSS bump centres, x (um)
======  =========================================  =========================================
31      17.93, 71.93, 125.93, 179.93               44.93, 98.93, 152.93, 206.93
81      44.93, 98.93, 152.93, 206.93               17.93, 71.93, 125.93, 179.93
131     17.93, 71.93, 125.93, 179.93               44.93, 98.93, 152.93, 206.93
======  =========================================  =========================================

If your bump plan differs, in particular if a rail's bumps are further apart than this, the block's drop figure does
not hold for it, and it must be measured again with your points.

Scan
----

The block has 16 scan chains of mux-D flops, from ``scan_in[i]`` to ``scan_out[i]``, of 772 flops each. Drive
``scan_en`` high to shift, at up to 100 MHz with the budgets in the table above. Every clock gate opens while
``scan_en`` is high, so every flop shifts. The chains invert, because ASAP7 scan flops give only a QN output. A bit is
inverted at every flop that it passes, so your patterns must follow the order and length of each chain, which the flow
reports after stitching.

``scan_en`` reaches 12,410 pins (every scan flop's SE and the clock gates' SE) through a buffer tree, and the
``scan_out`` gates. Sign-off times it in the shift mode at 100 MHz, at SS, TT and FF, with the 3.0 ns input budget of
the table above, so drive it like ``scan_in``: settled within 3.0 ns of an edge of ``clk`` and held until the edge
after it. On run vt-g1 the tree leaves 2.23 ns of setup slack at SS, to ``u_output/out_tdata[54]``'s SE, and
3.44 ns through the ``scan_out`` gates. Its insertion delay from the pin (``make mode_report``, extracted):

======  ============================  ================  ====================================
Corner  Insertion delay (latest pin)  Slew at the pins  Latest pin
======  ============================  ================  ====================================
SS      4,630 ps                      287 ps            ``u_output/out_tdata[52]``, SE
FF      2,154 ps                      212 ps            ``u_output/out_tdata[52]``, SE
======  ============================  ================  ====================================

In functional mode hold ``scan_en`` at 0. The block is timed with it constant, ``scan_in`` is then ignored, and
``scan_out`` is held low, because each chain's last flop reaches its port through a gate on ``scan_en`` beside a port
buffer of its own. Reset the block after any scan operation before you use it again, because shifting leaves every
flop in an arbitrary state.

Hand-off views
--------------

``make handoff`` writes the views of a routed database into ``build/handoff`` (``HANDOFF_DB`` names the database,
by default the flow's ``6_final.odb``), with a ``manifest.txt`` that lists each file, its size and the database that
it came from. The views are never kept in the repository. The target fails if a file is missing or empty.

================  ================================================================================================
View              Content
================  ================================================================================================
``scrx.gds``      Final layout
``scrx.lef``      Outline, pins on M4 and M5 and supply pins on M9, obstructions on M1 to M8. The keep-out is clear
                  on M1 to M7, and only the M8 straps cross it
``scrx_ss.lib``   Timing model at SS (0.63 V, 100 C)
``scrx_ff.lib``   Timing model at FF (0.77 V, 0 C)
``scrx.v``        Netlist with the scan chains stitched, and ``scrx_pg.v`` with supply connections
``scrx.spef``     Extracted parasitics. The kit has one set of extraction rules, so one file serves both corners
``scrx_*.sdc``    Constraints of the ``func`` and ``shift`` modes, written by the timer from the final database
================  ================================================================================================

Each Liberty model is written in a session of its own with only that corner's libraries loaded, because with both
corners loaded the fast model takes the slow clock-to-output and hides hold misses at the top. The models come from
``constraints/views.sdc``, which leaves the clock port undriven, because a driver there is added to every arc. The
models are nominal: they carry no OCV derate and no port load, so apply your own derates at the top. They carry the
block's tree as clock-tree-path arcs, so time them with a propagated clock.

``make handoff`` reads the LEF and each model back into an otherwise empty top as a check. On the views of run vt-g1
(``runs/r27_g1_reset_and_scan_en.rst``) the LEF gives a 224.856 x 162.0 um block with 177 pins, every one of its 175
signal pins is in both models, the clock reaches ``out_tvalid`` in 485.0 ps at SS and 292.8 ps at FF, and an input
launched at zero clock latency misses hold by up to 212.5 ps at SS (``scan_in[11]``). That last figure is the block's own latency, so your tree
must deliver the clock to the neighbouring registers at the block's mean arrival (see "Clock and reset").

The SRAM macros have a typical view only, and the block's timing derates them by 10%. Figures in the Liberty models
that pass through a macro are estimates for that reason. Before you use the views, read the table of targets and
measured results in the README, which says whether the block is signed off and which run the views belong to.
