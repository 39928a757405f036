Physical plan
=============

``scrx`` is laid out along its data flow. Capture enters on the west edge and feeds four channel lanes that run east.
The lanes feed the time-shared equalizer in the centre, which sits between its four tap macros, and the burst buffers
and output registers take the east edge. Configuration and the clock enter on the north edge, and scan on the south
edge. The block is one flat partition with six register-file macros, signals on M1 to M7, and power on M8 and M9.

Every figure in the plan is marked as one of the following, and measured figures stand beside the plan figures with
the run that made them:

* *plan*: an estimate or a choice of this plan.
* *target*: a limit of the specification.
* *kit*: read from the LEF or Liberty of the ASAP7 kit. The SRAM macros have a typical view only, so every figure
  that rests on them is an estimate.

Floorplan
---------

The core is about 165 x 118 um (1.4:1, plan), and the die adds a margin of 2.16 um on every side (plan). Coordinates
below start at the south-west corner of the core. The outline is resized once from the first placed and repaired run
and fixed at RTL freeze.

The first full RTL did not fit that outline (167,816 cells, run r01). After the half-band sharing and with
``EQ_TAPS`` at 3, the trial outline is 205.04 x 146.61 um with the tap columns at x = 89 and 158 um. It placed at
58.5% and routed at 62.7% by the definition below (run t2: 16,777 um² of cells and taps and 1,498 um² of macros over
29,161 um²). The outline proposed at RTL freeze holds that area at 54%: a core of 220.536 x 157.68 um (4,084 sites by
584 rows, 1.40:1) gives 33,874 um² outside the keep-out and 53.9%, with the tap columns scaled to x = 95.7 and
169.9 um. The freeze's RTL change removes 2.3% of the synthesized area (run t4), which is left as margin. The regions
keep their order and scale with the outline.

=================  ==============================  ===================================================================
Region             Place (plan)                    Content
=================  ==============================  ===================================================================
Keep-out           x 0 to 30, y 0 to 30 um         No cell and no M1 to M7 shape. The M8 and M9 straps pass over it
Lanes              x 3 to at least 90 um           Capture registers in a 3 um strip at the west pins, then one
                                                   horizontal band per channel, channel 0 to the north. Each band is a
                                                   quarter of the core high and as wide as the lane's synthesized cell
                                                   area needs at 54%, at least to x = 90 um. Lane 3's band takes the
                                                   keep-out's area on top and starts east of it (x 30 to 109.8 um
                                                   below y = 30 um in run e1). Global placement holds each lane to its
                                                   band (``flow/lane_bands.tcl``), and ``make check_floorplan`` checks
                                                   that at least 95% of its cells stay there
Control            north strip, west of centre     Configuration receiver, hop controller and reset registers at the
                                                   north pins
Equalizer          x 72 to about 137 um            Tap macros in two columns of two. Multiply and update groups at
                                                   each macro's pin edge, with the combine, slicer and error between
                                                   the columns
Output             x about 137 to 165 um           Burst macros flush with the east edge, one above and one below the
                                                   output lane. Output registers at the east pins
=================  ==============================  ===================================================================

The macros stand only in R0 or MY. Both macro types have every signal pin on their west edge in R0, on M4, so these two
orientations let every pin edge face its logic across a horizontal M4 escape.

=================  ======================  ===========  ===========  ==================================================
Instance           Cell                    Size (kit)   Orientation  Place (plan)
=================  ======================  ===========  ===========  ==================================================
``u_tap_ram0``     ``fakeregfile_64x64``   8.36 x 28.0  MY           West column (x = 72 um), north pair, pins east
``u_tap_ram1``     ``fakeregfile_64x64``   8.36 x 28.0  R0           East column (x = 128 um), north pair, pins west
``u_tap_ram2``     ``fakeregfile_64x64``   8.36 x 28.0  MY           West column, south pair, pins east
``u_tap_ram3``     ``fakeregfile_64x64``   8.36 x 28.0  R0           East column, south pair, pins west
``u_burst_ram0``   ``fakeregfile_128x64``  8.36 x 33.6  R0           Flush with the north-east corner, pins west
``u_burst_ram1``   ``fakeregfile_128x64``  8.36 x 33.6  R0           Flush with the south-east corner, pins west
=================  ======================  ===========  ===========  ==================================================

The two tap pairs stand 14 um apart about the middle of the core height (plan). Macros 0 and 1 hold the filter halves
that act on the X window and macros 2 and 3 those that act on the Y window. Each pair therefore shares one window, and
the multiply groups between the columns take it from one side.

A channel of about 10 um (plan) is left free of other logic at each macro pin edge for the pin escape, the pin
registers and the hold buffers.

===========  ===========================================  =====  =====  ==============================================
Edge         Ports                                        Pins   Layer  Span (plan)
===========  ===========================================  =====  =====  ==============================================
West         ``cap_tdata``, ``cap_tvalid``                33     M4     y 35 to 116 um, above the keep-out
North        ``cfg_*``, ``rst_n``, ``clk``                37     M5     ``clk`` at the centre, the rest west of it
East         ``out_*``                                    72     M4     The band between the burst macros, about 47 um
South        ``scan_in``, ``scan_out``, ``scan_en``       33     M5     x 35 um to the centre, east of the keep-out
===========  ===========================================  =====  =====  ==============================================

Every edge has ample room. The tightest is the east band, where 72 pins on about 47 um are about 0.65 um apart,
against an M4 pitch of 48 nm (kit).

The floorplan check in CI (``flow/check_floorplan.tcl``) holds the placed design and the flow's settings to this plan:
utilization, the keep-out, pin sides, macro orientation, the scan chains and the routing layers.

The picture below shows the routed database of release 1.1 (run vt2, the Vt ECO of run c2) with every standard cell
coloured by its unit, beside the six register files and the keep-out, and without the supply wiring or the routing
(``make unit_image UNIT_IMAGE_DB=build/flow_vt/results/asap7/scrx/base/6_final.odb UNIT_IMAGE_FILE=runs/c2_units.png``;
run c1's is ``runs/c1_units.png``; release 1.2's run c3 has the same placement). Note that the lanes do not keep their planned order from north to south, and that
most cells of equalizer groups 1 and 3 lie east of the east tap column, away from its pins.

.. image:: ../runs/c2_units.png
   :width: 100%

Sizes and margins
-----------------

Cell area and outline
~~~~~~~~~~~~~~~~~~~~~

The outline follows from a count of the units at ``EQ_TAPS`` = 4, with flops at 0.29 um² (``DFFHQNx1``, kit) and an
average of 0.09 um² for other cells (plan).

==========================================  ==============  ==============  ====================
Unit (plan)                                 Flops           Other cells     Synthesized (um²)
==========================================  ==============  ==============  ====================
Channel lanes (4)                           7,600           18,000          3,800
Equalizer FIR and combine                   2,600           8,000           1,500
LMS update                                  1,300           6,000           900
Configuration, hop control and reset        600             1,000           260
Burst writer and output                     400             500             160
Total                                       12,500          33,500          6,620
==========================================  ==============  ==============  ====================

About 46,000 cells are synthesized (plan). Scan, the clock tree, timing repair and hold buffers add about 20 to 40%
to their area by the time the design is routed (plan). Scan swaps every flop for its scan twin, which is 25% larger
(0.36 um², kit), and adds about 14%. The clock tree, timing repair and hold buffers add 8 to 24%. With those buffers
and the well taps the block has about 52,000 placed cells.

Utilization is counted on the routed design as standard cells (well taps included, fill and decap excluded) and
macros, over the core less the keep-out. The outline is derived from the middle of the growth range:

=================================================  ==============  ======
Item                                               Area (um²)      Status
=================================================  ==============  ======
Standard cells, synthesized                        6,620           plan
Standard cells, routed (+30%)                      8,610           plan
Four tap macros (8.36 x 28.0 each)                 936             kit
Two burst macros (8.36 x 33.6 each)                562             kit
Counted area                                       10,110          plan
Core less keep-out at 54%                          18,720          plan
Keep-out (30 x 30)                                 900             target
Core                                               19,620          plan
=================================================  ==============  ======

At 1.4:1 a core of 19,620 um² is 165.7 x 118.4 um, so the outline is 165 x 118 um (19,470 um², plan). Over its
18,570 um² outside the keep-out, the routed utilization comes to 51% at 20% growth, 54% at 30% and 58% at 40% (plan).
The first placed and repaired run with scan and the tree replaces the estimate.

Corrected planned size
~~~~~~~~~~~~~~~~~~~~~~

The count above was an estimate, and the runs replaced it. The corrected planned size is about 113,000 synthesized
and 125,000 routed standard cells at ``EQ_TAPS`` 3 (taps and fill aside), reached without padding and without cutting
function:

=====================================================  ==========  =====================================
Step                                                   Cells       Run
=====================================================  ==========  =====================================
First full RTL, ``EQ_TAPS`` 4, stock adder map off     167,816     ``runs/r01_first_synthesis.rst``
Same RTL, Kogge-Stone carry map and ABC speed script   125,614     ``runs/r02_synthesis_mapping.rst`` E2
Shared half-bands, equalizer trim, ``EQ_TAPS`` 3       -27%        ``runs/r03_sharing_and_taps.rst``
                                                                   (Yosys generic count, 100,295 to
                                                                   73,280)
ORFS synthesis of that RTL                             117,149     run t2 (``runs/r05_t2_placement.rst``)
Frozen RTL (free-running first half-bands)             113,423     run t4
Routed with scan, tree, repair and hold buffers        125,244     run t2 (``runs/r08_t2_routed.rst``)
=====================================================  ==========  =====================================

The mapping took a quarter of the first count, and the RTL's sharing a further quarter; at 3 taps the lanes are the
larger part, with their shared half-bands' delay lines and the two mixers. Scan, the tree, repair and hold buffers
then add about 10% in cells (run t2). The locked ``cells`` figure of sign-off (104,000) bounds synthesis only, and
the requirements' 52,000 stays their estimate. The outline below is fixed from run t2's routed area, not from the
plan count above.

The load is not even across the regions. On the same estimate (plan):

===================  ============  ====================  ===========
Region               Area (um²)    Cells and macros      Utilization
===================  ============  ====================  ===========
Lanes and control    7,596         5,280                 69%
Equalizer            7,670         4,060                 53%
Output               3,304         770                   23%
===================  ============  ====================  ===========

The placement is not fenced, so lane cells can spread past the west tap column through the space above and below it.
If the first placed run shows the lanes this dense, move both tap columns east by up to 8 um, which the output region
can spare. That brings the lanes to about 62%, the equalizer to 53% and the output region to 33% (plan).

Tap macros and tap width
~~~~~~~~~~~~~~~~~~~~~~~~

The equalizer must finish one output polarization in every cycle, because four channels at 125 MBd with two
polarizations each give 1,000 M rows per second at a 1.0 GHz clock. Each row needs both of its filters, which is
2 x ``EQ_TAPS`` complex taps, in one read. The four tap macros deliver 4 x 64 = 256 bits per cycle (kit), and each
macro holds half of one filter, ``ceil(EQ_TAPS/2)`` taps of two components. The tap width per component is therefore
``min(16, floor(32 / ceil(EQ_TAPS/2)))``.

=========  =======================  =========  ===============================
EQ_TAPS    Taps per macro (larger)  Tap width  Bits used of 64 (larger half)
=========  =======================  =========  ===============================
3          2                        16         64
4          2                        16         64
5          3                        10         60
6          3                        10         60
=========  =======================  =========  ===============================

The read port is busy in every cycle, so no unit can add a read, and the LMS update takes its old taps from the FIR's
own read. One bank per slot with two rows uses 16 of the 64 words of each macro.

Burst buffers
~~~~~~~~~~~~~

A burst is 64 symbols of 32 bits, which is 32 words of 64 bits. Four channels need 4 x 32 = 128 words, so one
``fakeregfile_128x64`` holds one burst of every channel, and two of them make the ping-pong pair. Four channels at
125 MBd write one 64-bit word every 4 cycles on average, and the output reads at most 128 words in each 512-cycle burst
period.

Pin channels
~~~~~~~~~~~~

A tap macro has 208 signal pins on one 28 um edge, and a burst macro 210 on 33.6 um (kit). If every pin wire turned
onto M5 beside the macro, it would need 208 vertical tracks at 48 nm, about 10 um. The same channel holds the pin
registers (64 read data, 64 write data and about 14 address and enable flops, about 41 um²) and one hold buffer for
each register-driven input (about 10 um²). Those fill less than a fifth of a 10 x 28 um channel (plan).

Timing budget
~~~~~~~~~~~~~

Setup is closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.

================================================================  =============  ======
Item                                                              Figure (ps)    Status
================================================================  =============  ======
Clock period                                                      1000           target
Setup uncertainty                                                 30             target
5% derate on the launch clock, capture clock and data paths       about 50       plan
Flop clock-to-output and setup                                    about 100      plan
Left for logic and wires in one stage                             about 800      plan
Extra setup uncertainty until the clock tree is built             30             plan
Worst placed slack at SS allowed at RTL freeze                    -50            plan
Hold uncertainty                                                  8              target
================================================================  =============  ======

The extra 30 ps before the tree stands for the planned skew and clock-path derate, so the freeze gate already pays for
the tree.

The macros' clock-to-output is 218 ps (kit, typical view), 240 ps with the 10% derate that a typical-only view gets.
Logic after it would lose about 150 ps of its 800 ps stage, so every macro output is registered before any logic,
and every macro input comes straight from a register.

The macro input hold is 50 ps (kit), 55 ps derated. To cover most of it, the macros' clock pins see the edge ahead of
their flops, by at least 40 ps at FF (plan). A tree buffer's delay at FF is 0.58 times its delay at SS, so the same
advance is about 70 ps at SS, where it also gives the read path the same time back. At FF the path from a register to
a macro input must then take at least 55 + 8 - 40 = 23 ps. An LVT flop's clock-to-output at FF is 26 to 28 ps at light
load (kit), which leaves only a few picoseconds after the clock-path derate, so hold buffers are budgeted in the pin
channels. Hold is judged at FF.

The flow repairs hold with a margin of 15 ps. Run t2 repaired with 10 ps and came out of detailed routing 2.4 ps short
at FF, so routing took 12.4 ps of margin there, and 15 ps covers that loss with a little to spare. The margin costs
hold buffers: run c1 needed 4,506 after the tree and 369 at global route with 15 ps, where trial t3 needed 3,825 and
443 with 10 ps; run c2, with 25 ps more on input-port paths, needed 5,480 and 496. Most go on scan paths, whose data is a flop's QN wired straight to the next flop's SI, and the
chains' neighbours see little skew (run c1 after the tree: 12,214 of 12,336 chain neighbours within 10 ps of each
other at FF, 715 neighbours across two clock gates).

Clock tree
----------

``clk`` enters at the centre of the north edge. Its sinks are 12,382 flops, the ``rclk`` and ``wclk`` pins of the six
macros, and twelve clock gates: two for each lane (capture register, oscillator and mixers; half-bands and window) and
one for each equalizer multiply group, which also clocks that group's tap macro (review item R14). About 11,400 of the
flops are behind a gate. The tree is built by ``flow/clock_tree.tcl`` and ``flow/clock_trim.tcl`` from the floorplan,
and the stock builder makes only the local trees below the taps and gates.

=================  =============================================================================================
Part               Construction
=================  =============================================================================================
Feeder             ``BUFx16f`` under the pin, 1.5 um inside the north edge, driving the wire to the root
Root               ``BUFx24`` at the core centre (110.3, 78.8 um), moved off the macros' halos
Trunk              One net from the root to every tap, with twice the spacing of a signal wire, 0.16 um wide
                   on M6 and M7 (the next width of those layers' width table) and of default width below,
                   since a doubled width is in no layer's table (run e1, ``runs/r25``)
Taps               ``BUFx12f``, one for each region that has sinks (14 in runs e1 and f1), each at the centre of its
                   region's sinks and never in the keep-out
Regions            Five columns: the two halves of the lane bands (x 0 to 45 and 45 to 95.7 um), the west macro
                   column to the middle of the multiply groups (95.7 to 137.1 um), from there to east of the east
                   macro column (182.3 um), and the output column. Four rows of one lane band each (39.4 um), two in
                   the output column. No boundary runs through a macro's pin channel (R17)
Gates              Each at the tap of the region that holds the centre of its registers
Local trees        Built by the stock builder below a ``BUFx4`` local root at each tap and below each gate, with
                   ``BUFx4``, ``BUFx6f`` and ``BUFx8``
Delay chains       ``BUFx2`` stages at the tap, ahead of a local root or just after a gate, never at the leaves
Macro branches     A ``BUFx8`` beside the tap (burst macros) or the gate (tap macros), ahead of any delay chain
=================  =============================================================================================

Every local tree is brought to one target arrival, common to all registers including the port registers at the
edges. The target is the latest local tree's mean flop arrival at SS without a delay chain, raised where a macro would
otherwise lead it by less than 70 ps at SS (R15; about 40 ps at FF, where tree buffers are 0.58 times as fast). Every
earlier tree gets whole ``BUFx2`` stages of about 20 ps at SS ahead of it, so the trees' means meet the target within
half a stage. The trim runs three times, because the trees' arrivals move between estimates: after the builder on
placement parasitics, before the global route on a trial global route, and in the ECO on the routed database's
extracted parasitics. Arrivals are measured without the OCV derate.

The plan asks for the target to be no later than run c3's mean flop arrival at SS (311.5 ps), because the insertion
delay also costs the output ports and the derate. The structure does not reach it: routed and extracted (run f1,
``runs/r26``) the taps stand 118 to 179 ps after the pin at SS, the gated trees take 150 to 200 ps below their taps,
and the common target, 333.1 ps, is set by the tap macros' 70 ps lead. Run f1 meets the register skew of 30 ps at SS
(28.5 ps) and misses the macros' 40 ps at FF (23.4 ps): each tap macro's clock comes about 120 ps after its tap
through its gate, a ``BUFx8`` and the wire, and keeps only 0.35 of its SS lead at FF. The trunk is one net from the
root to every tap, 10.6 to 136.9 um long; its lengths are not equal, and the delay chains make up the difference. Both
misses are in ``signoff/pending``.

* The tree uses LVT buffers only. The Vt recovery ECO leaves every cell of the clock path alone, the gates included.
* Clock wires are estimated with the resistance and capacitance of the layer mix that the router gives them (M2 to M6,
  ``flow/parasitics.tcl``, ``runs/r19_tree_balance.rst``) on placement parasitics.
* Register skew stays within 30 ps at SS (plan), every macro at least 40 ps ahead of the flop mean at FF (plan), and
  the port registers within 50 ps of their mean arrival (sign-off), from which the port budgets count.
* ``make skew_report`` gives the arrivals by tap and by gate, and each macro against the registers at its pins, and
  ``make tree_image`` draws the structure.
* Clock-pin slew is at most 60 ps at the typical corner (target).

The shift mode uses the same tree at 100 MHz, where hold at FF is the only concern.

Power grid
----------

================  ===========  ===========================================================
Layer             Direction    Use
================  ===========  ===========================================================
M1, M2            along rows   Rails and followpins along the rows, stopped at the keep-out
M5                vertical     Straps, stopped at the keep-out. They cross the macros and
                               connect to the macros' M4 supply stripes
M6                horizontal   Straps, stopped at the keep-out, and over each macro
                               stripes five times as dense (1.08 um a pair)
M7                vertical     Straps, stopped at the keep-out
M8                horizontal   Straps of 2.0 um, one pair every 6.0 um, over the whole block
M9                vertical     Straps of 2.0 um, one pair every 6.0 um, with the supply pins
================  ===========  ===========================================================

The static drop limit is 2% of the supply on each rail (target), counted from the chip's bumps on the M9 straps. It is
the block's share of the chip's budget, because the drop of the chip grid above the bumps adds to it. The analysis adds
3 mW to each macro's modelled power (target). The standard-cell power comes from the activity of the testbench's
workload run on the final netlist. The bump array is regular over the whole outline, with both rails in every row,
so both reach every edge alike (doc/integration.rst). M8 and M9 carry only supply, so their straps are as wide as the
deck allows. On run c1's grid of 1.6 um straps every 10.8 um, M9 alone carried 2.9 points of the 4.4% drop on VSS,
and with the upper grid widened the macros' own pins were the worst, which the denser M6 over them relieves
(runs/r20). The cells next to the keep-out take their supply from the straps on its north and east sides.

Scan
----

Scan uses mux-D flops in 16 chains whose lengths differ by at most one flop, about 780 flops each (plan). Synthesis maps
every flop to a flop that has a scan twin (``DFFHQNx``, whose twin is ``SDFHx`` of the same strength and Vt). The flow
swaps them after the floorplan and stitches the chains in placement order after placement, so each chain stays
local. The chain ports sit on the south edge east of the keep-out. ASAP7 scan flops give only QN, so the chains
invert. Each chain's last flop reaches its port through an AND gate on ``scan_en`` and a port buffer, so the port
stays low in functional mode. The macros are not in the chains, but every flop around them is. Each clock gate takes ``scan_en`` as its test
enable, so every flop shifts. A load takes about 7.8 us at 100 MHz (plan). The short links between neighbouring flops
are the hold risk in shift mode at FF, and they get hold buffers there.

Vt plan
-------

Synthesis maps every cell to LVT. Timing repair alone may use SLVT, up to 25% of the cells (target), which is about
13,000 cells (plan). The multipliers are pipelined (three stages, then two for the adder tree) so that they do not need
more than that.

After closure, the Vt recovery ECO (``scrx_eco``) runs on the frozen database. It swaps cells with positive slack at SS
to RVT until at least 35% of the cells are RVT (target), about 18,200 cells (plan), or 43,836 of the 125,244 cells of
run t2, which a trial reached with timing no worse (``runs/r10_vt_trial_routed.rst``). The three Vt libraries share
footprints, so a swap moves no cell. Setup and hold must still be met at SS and FF in both modes, and the Vt shares and
the typical-corner leakage are reported before and after the ECO.
