Tree trial t3: register files hung on the register tree
=========================================================

Run t2's tree missed both clock targets, and ``flow/report_skew.tcl`` (which now breaks the flops down by
top-level instance and shows each clock gate) gave the cause on its ``4_cts.odb``. The tree builder put the six
register files on a macro tree of their own, and that tree decided the gates' depth. The equalizer's gate sat two
levels above the lanes' gates (122 ps against 182 to 219 ps at SS), and the tap macros arrived 11 to 18 ps after the
equalizer flops that they serve, where the plan wants them 40 ps ahead at FF::

   SS flop latency by instance (ps)
     u_eq              4412 pins  min  373.3 mean  387.9 max  399.8
     u_lane0           1692 pins  min  401.8 mean  424.5 max  453.6
     u_lane1           1692 pins  min  363.5 mean  383.2 max  405.7

Trial t3 rebuilt the tree from run t2's placed database (``build/flow_t3``, same RTL and placement) with two
changes, both committed in the flow:

* ``flow/macro_clock_pre.tcl`` (``PRE_CTS_TCL``) takes the macros' clock pins off their nets before the tree is
  built.
* ``flow/macro_clock.tcl`` (from ``flow/post_cts.tcl``) gives each macro a ``BUFx12f`` beside its clock pins, since
  each pin loads its net with 25 fF, and feeds that buffer from the tree net of the macro's own clock domain whose
  arrival at FF, with the buffer and its input wire, lies nearest the domain's mean flop arrival less 55 ps.

==================================  =====================  =====================
Figure (``4_cts.odb``, placement    t2                     t3
parasitics, ``make skew_report``)
==================================  =====================  =====================
Register skew at SS / FF            112.9 / 86.0 ps        65.9 / 64.3 ps
Insertion delay at SS (latest)      476.5 ps               351.4 ps
Clock gate outputs at SS            166 to 249 ps          130 to 159 ps
Tap macros ahead of eq flops (FF)   -11 to -18 ps          +48 to +69 ps
Burst macros against flop mean, FF  24 to 32 ps ahead      19 to 32 ps behind
Hold buffers after the tree         6,607                  3,825
After global route: setup / hold    +0.032 / +10.015 ps    +0.071 / +10.006 ps
Hold buffers at global route        426                    443
Global route overflow, wire length  0, 612,297 um          0, 599,777 um
==================================  =====================  =====================

The tap macros now meet the advance, and the burst macros lost theirs: they sit at the east edge, where the ungated tree has
no net early enough within the 80 um reach of ``macro_clock.tcl``, and an 80 um input wire added up to 90 ps there.
The project figure ``macro_advance_ff_ps`` takes the latest macro against the mean of all flops, so it reads -31.7 ps
at FF on t3. The flops' own spread, 50 ps inside a single lane, is the tree builder's clustering and stays far from
the 30 ps plan.

Trial t3 was not routed, because run t2's detailed route was already under way. The routed database and the
sign-off of this session are run t2's, with the old tree. What follows: route from a t3 tree, drive the burst macros
from a buffer placed near the root of the ungated tree, and balance the flops within each gated branch.
