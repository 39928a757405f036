Kogge-Stone carries and the trial outline (run t2)
==================================================

Same RTL as run t1 (commit ``0a8392a``, ``EQ_TAPS`` 3), synthesized with the adder map empty so that carry chains stay
Kogge-Stone, on an outline of 205.04 x 146.61 um with the tap columns at x = 89 and 158 um, in ``build/flow_t2``. The
scan chains were stitched after global placement (16 chains of 771 or 772 flops). Timing is after ``repair_design``,
with ideal clocks and the extra 30 ps of setup uncertainty, as for t1.

==============================  ======================  ======================
Figure                          t1 (``FAx1`` map)       t2 (Kogge-Stone)
==============================  ======================  ======================
Synthesized cells               100,303                 117,149
Synthesized area (um2)          13,108                  16,113
Placed cells (taps aside)       101,409                 115,953
Setup WNS / TNS at SS (ps)      -151.3 / -22,586        -46.7 / -951
Hold WNS at FF (ps)             -19.5                   -19.6
SLVT share                      6.8%                    0.1%
Utilization (plan's definition) 53% (design area)       58.5%
Global placement overflow       3.43% of tiles          3.22% of tiles
==============================  ======================  ======================

The worst endpoint is now a 37-bit sum of the filter's high and low products::

   u_eq/g_group[2].u_group/common_high[0][34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  911.9  958.7  -46.7 (VIOLATED)

This meets the gate of the trial netlist: placed timing at SS, with scan flops, clock gates, derates and the planned
skew in, within 50 ps of the period. The price is 17% more cells and 23% more area than t1, which takes the block
further from the specification's 52,000 cells (open in ``signoff/pending``). Utilization after placement is 58.5% by
the plan's definition, above the 54% target, so the outline will grow again when it is fixed from the first routed run.

What followed: the flow takes these settings and this outline as its defaults, and run t2 goes on into the clock tree
and routing. The floorplan check passes on the placed database (``flow/check_floorplan.tcl``): no cell or M1 to M7
shape in the keep-out, pins on their edges, macros in R0 and MY with their pins facing the multiply logic.
