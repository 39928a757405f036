Closure run c1 on the fixed outline
===================================

Run c1 (``build/flow_c1``) is the first full pass on the fixed outline: the RTL of commit ``f61ab84`` (the frozen RTL
with each lane's and the equalizer's registered copy of the frame phase), the flow of commit ``d141fbb`` (the tree
of trial t3, the balancing of ``flow/clock_balance.tcl``, the gated scan outputs, a hold margin of 15 ps), a core of
220.536 x 157.68 um. Its tree step ran the balancing script as it stood before its last edit in that commit, which
only dropped an unused ``-net`` argument of ``insert_buffer`` (the run's log shows the warnings it gave). Every stage ran on 10 threads except detailed routing, which ran on 14.

Placement
---------

The first attempt stopped in ``3_4_place_resized``: repair wanted to buffer the net from a ``scan_out`` gate to its
kept port buffer, whose only load was dont-touch::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_15/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_out_gated_15

The gate stood at the chain's last flop, so the long wire was on its output. ``flow/scan_stitch.tcl`` now puts the
gate beside the port buffer, so that the long wire is the gate's input, which repair may buffer. Placement then ran
from global placement on. The worst placed path at SS, with the 60 ps of uncertainty that stands in for the tree, is
now inside the equalizer (-41.1 ps into ``u_eq/g_group[2].u_group/term_re[0][27]``); the hop controller's time
counter no longer appears among the worst paths.

==========================================  ==========================  ==========================
Figure                                      t2 (old outline)            c1
==========================================  ==========================  ==========================
Synthesized cells                           117,149                     113,197
Placed cells, taps included                 about 116,000               111,978
Worst placed slack at SS                    -46.7 ps                    -41.1 ps
Utilization after placement (plan's)        58.5%                       49.4%
Scan chains                                 16 of 771 or 772            16 of 772
==========================================  ==========================  ==========================

Clock tree
----------

The builder made one tree for the five clock gates and one for the 980 ungated registers, with ``BUFx24`` buffers.
``flow/clock_balance.tcl`` then found the gated branches later than the ungated registers, not earlier (their means
354 to 372 ps against 350 ps at SS), so it added nothing at the gates. The leaf clusters spread from 335.5 to 391.3
ps, and two rounds of cluster delays (422 and 154 buffers) brought them to 359.1 to 391.5 ps. The port registers lay
within 17 ps (368.4 to 385.0 ps), so none was delayed. The register files then took their clock through a tap buffer
and a ``BUFx12f`` each; the burst macros reached across the die to a net near the root::

   u_burst_ram0/u_macro arrived at 216.7 ps, moved to clknet_1_1__leaf_clk (65.6 ps at FF, 164 um away)
   u_burst_ram0/u_macro/wclk arrives at 172.4 ps at FF
   u_burst_ram1/u_macro/wclk arrives at 161.1 ps at FF
   u_tap_ram3/u_macro/wclk arrives at 191.1 ps at FF

``make skew_report`` on ``4_cts.odb`` (placement parasitics) read a register skew of 31.6 ps at SS and 27.0 ps at FF,
against 65.9 and 64.3 ps in trial t3 and 112.9 and 86.0 ps in run t2, and the latest macro 39.1 ps ahead of the flop
mean at FF. Repair after the tree met setup (+0.222 ps) and inserted 4,506 hold buffers for the 15 ps margin.

Global and detailed route
-------------------------

Global route had no overflow and 583,164 um of wire. Repair at global route met setup (+0.017 ps) and added 369 hold
buffers. Detailed routing took 1 h 18 min on 14 threads at 37.6 GB, against 2 h 11 min on 10 threads for run t2 at
62.7%, and ended clean::

   [INFO DRT-0199]   Number of violations = 29571.
   [INFO DRT-0199]   Number of violations = 3011.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 413516 um.

Signals use M2 to M7 (M2 151,620 um, M3 171,681 um, M4 70,948 um, M5 13,190 um, M6 5,856 um, M7 219 um).

Stage times
-----------

==========================  ==========
Stage                       Minutes
==========================  ==========
Synthesis                   11.0
Floorplan                   2.3
Placement                   22.4
Clock tree and balancing    15.5
Global route and repair     26.7
Detailed route              78.3
Fill, final report, GDS     10.3
==========================  ==========

Timing sign-off of the routed run
---------------------------------

``signoff run signoff/scrx.toml --only slack,clocks,electrical`` on ``6_final.odb`` (after the six tap nets were
renamed, ``flow/fix_net_names.tcl``) gave:

==============================================  ====================  ====================  ==============
Figure                                          Run t2                Run c1                Limit
==============================================  ====================  ====================  ==============
Setup at SS, func                               -14.7 ps              +15.8 ps              0
Hold at SS / TT / FF, func and shift            +16.2 / - / -2.4 ps   +1.8 / -0.02 / -4.3   0
Port registers against their mean (SS)          91 ps                 24.5 ps (worst)       50 ps
Clock skew (sign-off's figure)                  -                     35.4 ps               -
Clock-pin slew                                  -                     30.2 ps               60 ps
Mean clock arrival at SS / TT / FF              364 / - / 233 ps      325.5 / 247.3 / 203.1  -
Slew over the Liberty limit                     3,355 pins            11 pins, FF, 4.4 ps    0
Port buffers                                    11 ports without      all present            -
==============================================  ====================  ====================  ==============

The registered phase copies took the hop controller's path off the list: the worst setup path now lies inside the
equalizer (``u_eq/g_group[2].u_group/rounding[4]`` to ``gradient_re[0][40]``). ``clocks`` passes in both modes at every
corner. The two hold misses are one path, ``scan_in[12]`` through a hold buffer to ``partial_re[26]/SI``, at FF with
minimum RC and at TT. The 11 slew misses are the loads of one ``BUFx10`` that drives 101 pins in equalizer group 2.

The flow's own timing of the same database (``make mode_report``, nominal RC) read setup +15.75 ps at SS and hold
-5.82 ps at FF, and hold -26.2 ps at SS on the 128 read-data registers of the burst macros, which sign-off, with
maximum RC at SS, reads as +31.6 ps. The burst macros' tap buffers had taken a net of the clock gates' tree, ahead of
the four delay buffers that the builder put on the register tree, and the placement estimate of their 164 um input
wire was twice its routed delay. So those macros lead their flops by about 209 ps at SS with nominal RC and 58 ps at
FF. ``flow/macro_clock.tcl`` now takes only nets that lead to the domain's own flops; run c1 was built before that.

The repair ECO on run c1
------------------------

``make eco ECO_FROM=build/flow_c1 ECO_BUILD=build/flow_eco NUM_CORES=10`` took the routed run's last misses. A first
attempt repaired hold only and was stopped for the slew miss above; the second added ``repair_design`` with a 10%
slew margin ahead of the hold repair::

   worst slack max 15.75
   worst slack min -26.17
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 130 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 257 hold buffers.
   ECO: 119256 unchanged cells locked for detailed placement
   ECO: 258 cells added, 0 removed, 0 resized, 0 moved; 390 nets to reroute
       Completing 20% with 0 violations.
       Completing 30% with 966751 violations.

Detailed routing met the same wall as run t2e (``runs/r11``): no violation in its first fifth, then close to a million
at once, at 37 GB, with only 390 nets destroyed. The trial on run t2 (``runs/r12``, 62 nets) had not passed 20% when
it was stopped, so all three attempts agree. The count is three orders of magnitude above the nets that were
destroyed, so the router is most likely routing nets that still hold their wires, over those wires. That was not
confirmed, and the run was stopped at 40% so that the sign-off runs had the memory. The stage that the closing notes
of ``signoff help closing`` describe (keep the guides and destroy every wire) amounts to a full detailed route here,
78 minutes on 14 threads.

Run c1's own database is therefore the closed ``scrx`` database, with the misses of the table above, and the Vt
recovery ECO starts from it. The Vt swap changes no wire, so it needs no router.
