Synthesis mapping experiments
=============================

Commit ``a47b123`` (``EQ_TAPS`` 4), flat ORFS synthesis (``SYNTH_HIERARCHICAL=0``) in three variants, to find how much
of the size in ``r01_first_synthesis.rst`` comes from the mapping rather than from the RTL. Each variant maps full
adders to ``FAx1`` and half adders to ``HAxp5`` through the platform's adder map.

=====  ====================================================  ========  ==================
Run    Settings beyond the adder map                         Cells     Area (um2, macros in)
=====  ====================================================  ========  ==================
r01    Adder map empty, ``-noabc``, Kogge-Stone (reference)  167,816   22,218
E2     Kogge-Stone carry map, ABC speed script               125,614   16,300
E3     Ripple carry (``SYNTH_OPERATIONS_ARGS=-booth``)       120,972   16,300
E4     As E3 with ``ABC_AREA=1``                             115,239   15,600
=====  ====================================================  ========  ==================

The adder map removes a quarter of the cells, and the carry architecture and ABC script move the rest by under 10%.
The mapping alone cannot bring the block near 52,000 cells, so the RTL has to change. The flow takes E2's settings,
because they keep the fast carry chains, which the multipliers' final adders need at 1.0 GHz. Timing of the variants
was not compared, since none was placed.
