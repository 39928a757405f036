Trial netlist placed at 1.0 GHz (run t1)
========================================

Commit ``0a8392a`` (``EQ_TAPS`` 3, write-back at read + 15), with the adder map of ``r02`` (``FAx1``), in
``build/flow_t1``. The outline was grown to 193.05 x 138.24 um for this trial, with the tap columns at x = 84 and
149 um, because 165 x 118 um cannot hold the netlist (``r01``). Scan flops were swapped in, the chains were not yet
stitched, and the timing is after ``repair_design`` with ideal clocks and the extra 30 ps of setup uncertainty.

==============================  ==================
Figure                          t1
==============================  ==================
Synthesized cells               100,303
Placed cells (taps aside)       101,409
SLVT share                      6.8%
Utilization (design area)       53%, 14,235 um2
Setup WNS / TNS at SS           -151.3 ps / -22,586 ps
Hold WNS at FF (before tree)    -19.5 ps
Global placement overflow       2,966 tiles (3.43%)
==============================  ==================

The report's worst endpoints::

   u_eq/g_group[2].u_group/term_re[0][55]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  908.2 1059.5 -151.3 (VIOLATED)
   u_lane3/u_mixer_y/bs[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                911.3 1026.3 -115.0 (VIOLATED)

The worst path is one 27-bit addition of the high and low partial products, mapped as a chain of ``FAx1`` carries
followed by ``HAxp5`` and ``AND3``/``NOR2`` stages, 860 ps of ripple carry. The 493 failing endpoints are spread over
every arithmetic stage (filter products and terms, error and gradient, mixer products, half-band terms), each a few
tens of picoseconds over. The cause is the adder map, which turns every carry chain into ripple carry; the RTL stages
themselves fit with a fast adder.

What followed: run t2 on the same RTL with the adder map empty, so carry chains stay Kogge-Stone, on an outline of
205.04 x 146.61 um for the larger netlist. Run t1 continues into the clock tree and routing to find the flow's later
problems early.
