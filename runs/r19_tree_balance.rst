The tree on clock-wire estimates from the routed layers
========================================================

Run c1's tree read 31.6 ps of register skew at SS on placement parasitics and 50.4 ps once routed (30 ps planned), and
its latest macro led the flop mean at FF by 39.1 ps at placement and 37.4 ps routed (40 ps planned). This record
finds where the estimate and the routed tree part, changes the clock-wire estimate, and gives the figures of run c2,
which was built with it and with ``flow/macro_clock.tcl`` as it now stands (run c1 used an earlier copy).

Where the estimate parts from the routing
-----------------------------------------

The flow estimated every clock wire on M5 (``set_wire_rc -clock -layer M5``), where the plan meant the tree to run.
The router gave run c1's clock nets 22,974 um of wire, of which M2 33.4%, M3 32.1%, M4 18.5%, M5 15.5% and M6 0.6%
(read from ``6_final.odb`` by layer). The lower layers are thinner and more resistive than M5, so the routed tree is
slower than its estimate wherever a branch is long, and the balancing, which equalizes estimated arrivals, leaves the
long branches late. The same tree read on each kind of parasitics (``make skew_report``):

==================================  ==============  ==============  ====================
Run c1, parasitics                  Skew at SS      Skew at FF      Latest macro ahead
                                                                    at FF
==================================  ==============  ==============  ====================
Placement (``4_cts.odb``)           31.6 ps         27.0 ps         39.1 ps
Global route (``5_1_grt.odb``)      34.6 ps         33.6 ps         42.4 ps
Routed (``6_final``), see below     50.4 ps         25.5 ps         37.4 ps
==================================  ==============  ==============  ====================

Change
------

``flow/parasitics.tcl`` now estimates clock wires with the resistance and capacitance per micron of that layer mix,
weighted by length (``set_wire_rc -clock -resistance 3.392E-02 -capacitance 1.738E-01``, from the platform's layer
values), for the tree builder, the balancing of ``flow/clock_balance.tcl`` and ``flow/macro_clock.tcl`` alike. A
second balancing pass on global-route parasitics, the plan's other way, was not built.

Run c2
------

Run c2 (``make signoff`` at commit ``3fc07ae``) balanced its tree with the new estimate. ``flow/clock_balance.tcl``
found the ungated flops at 319.4 to 408.5 ps at SS, delayed 517 and then 228 leaf clusters (623 and 228 buffers) and
51 of the 140 port registers, and ``flow/macro_clock.tcl`` fed the tap macros from the equalizer's tree and the burst
macros from the root of the register tree, 154 and 170 um away::

   u_burst_ram0/u_macro fed from clknet_0_clk_regs (108.5 ps at FF, 154 um away), target 182.7 ps, domain mean 237.7 ps
   u_burst_ram0/u_macro/wclk arrives at 236.2 ps at FF
   u_burst_ram1/u_macro/wclk arrives at 249.9 ps at FF

So the burst macros' long input wire, on the slower estimate, put them level with their flops, not 55 ps ahead. The
router gave the clock nets the same mix as in run c1 (22,632 um: M2 33.6%, M3 32.2%, M4 17.2%, M5 15.9%, M6 1.1%).

A fault in the measurement
--------------------------

``make skew_report`` on run c2's routed database first read 94.8 ps at SS and an insertion of 289 ps, about 100 ps
below the estimate. The flow's own sign-off paths showed the same flops' clocks 40 to 50 ps later than the script did:
``flow/report_skew.tcl`` extracted the routed wires but never read the result into the timer, which takes extracted
parasitics only from SPEF, so it timed the routed tree on pin loads alone. It now writes the extraction as SPEF and
reads it for both corners. Run c1's routed figures above (50.4, 25.5 and 37.4 ps, and the same figures in the
run c1 records and in ``signoff/pending``) were read the same wrong way; run c1's database is no longer at hand, so
they cannot be read again.

==================================  ==============  ==============  ====================  =================
Run c2, parasitics                  Skew at SS      Skew at FF      Latest macro ahead    Insertion at SS
                                                                    at FF                 (latest flop)
==================================  ==============  ==============  ====================  =================
Placement (``4_cts.odb``)           49.5 ps         54.0 ps         -14.1 ps              383.5 ps
Global route (``5_1_grt.odb``)      52.5 ps         40.8 ps         14.1 ps               377.5 ps
Routed, extracted and read          67.8 ps         49.4 ps         20.0 ps               348.4 ps
==================================  ==============  ==============  ====================  =================

The routed spread runs from ``u_lane0/u_nco/phase[15]`` (280.6 ps at SS) to the port registers ``cfg_word_data[*]``
(348.4 ps), and most of it lies at the two ends: lane 0's own flops reach 280.6 to 311.9 ps and the top-level port
registers 302.1 to 348.4 ps, while the equalizer's 4,412 flops reach 297.5 to 331.2 ps. The port balancing delays the
early port registers towards the latest one (51 of them in run c2), which holds sign-off's port check but widens the
register skew; lane 0 is the branch that the balancing left early.

Hold buffers: 5,480 after the tree and 496 at global route (run c1: 4,506 and 369). The burst macros' lateness at the
tree (above) and the 25 ps input-port margin (``runs/r18``) both add hold buffers; the two were not separated.

Outcome: the estimate from the routed layer mix did not bring the tree within the plan. Against the plan's 30 ps at SS
and 40 ps of macro advance at FF, run c2 reads 67.8 ps and 20.0 ps routed. These stay in ``signoff/pending`` as the
plan's own figures (sign-off's port check passes, below). What is left to try: balance once more on global-route
parasitics, aim the port balancing at the register mean instead of the latest port register, and give the burst
macros' long clock input a repeater near the macro.
