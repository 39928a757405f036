Clock tree and global route of run t2
=====================================

Run t2 (RTL of commit ``0a8392a``, flow of commit ``8a1e2cd``) continued from its placed database through the clock
tree and global route in ``build/flow_t2``. After the tree the flow reads ``constraints/flow.sdc`` again with
``::clock_tree_built`` set, so the extra 30 ps of setup uncertainty is dropped and the port budgets count from the
mean clock arrival, then runs ``repair_design`` and ``repair_timing``.

``repair_design`` buffered the three nets that placement had left bare, ``scan_en`` among them with 12,343 loads::

   [INFO RSZ-0038] Inserted 493 buffers in 3 nets.

===============================  ===================  ===================
Figure                           After the tree       After global route
===============================  ===================  ===================
Setup WNS / TNS at SS (ps)       +0.354 / 0           +0.032 / 0
Hold WNS (ps, 10 ps margin)      +10.001              +10.015
Hold buffers inserted            6,607 (+2.7% area)   426 more
Global route overflow            -                    0 on every layer
Wire length                      -                    612,297 um
===============================  ===================  ===================

Global route uses M2 (43.8%) and M3 (30.0%) heavily and M4 to M7 lightly (13.0% down to 0.2%), with no overflow, so
detailed routing was started.

The tree itself misses the plan. ``flow/report_skew.tcl`` on ``4_cts.odb`` reads a register skew of 112.9 ps at SS
and 86.0 ps at FF against 30 ps, an insertion delay of 476.5 ps at SS, and macro clock pins 2.5 ps behind the flops'
mean at FF where the plan wants them 40 ps ahead. The tree builder balanced the six clock gates' branches coarsely,
and the capture port registers (on the ungated root) are the latest flops. The macros hang on the macro tree rather
than ahead of their flops. Both stay open in ``signoff/pending`` for the next tree: macros' clock pins moved onto the
register tree after the tree is built, and the gated branches balanced against the root.

Detailed routing started from this global route with six threads. Its first iteration took 48 minutes and 31 GB and
ended with 31,136 violations, a usual count for a first pass, and the second iteration was under way when these
records were written. No routed database, GDS or sign-off run exists yet::

   [INFO DRT-0267] cpu time = 04:37:39, elapsed time = 00:48:18, memory = 30974.99 (MB), peak = 31832.16 (MB)
   [INFO DRT-0199]   Number of violations = 31136.
