Where the CI time goes
======================

The CI run on a clean clone of commit ``d141fbb`` took 34.4 minutes (6 passed, 0 failed), with the closure run c1
sharing the machine. The log folders' times give each part:

============================================  ==========  =====================================
Part                                          Minutes     Path
============================================  ==========  =====================================
Synthesis (hierarchical Yosys and ABC)        11.0        flow
Floorplan, macros, taps and grid              2.4         flow
Global placement without IO, pin placement    3.5         flow
Global placement with scan stitching          14.6        flow
Five checks on the placed database            2.5         flow (side by side since ``d141fbb``)
Bench, coverage and mutants                   7.3         beside the flow
Four-state reset, LMS latency                 2.2         beside the flow
============================================  ==========  =====================================

The flow is the critical path, and its global placement is most of it. Its timing- and routability-driven passes
resize and spread cells to improve timing and congestion, which none of the CI checks judge: they look for
unconstrained endpoints, constraints that match nothing, macros and the keep-out, supplies, taps, utilization and
the scan chains. The CI target now runs that stage with ``GPL_TIMING_DRIVEN=0`` and ``GPL_ROUTABILITY_DRIVEN=0``;
the full flow keeps both. On run c1's floorplan (``build/ci_try``, four threads) the stage took 2.6 minutes instead of
14.6, the placed utilization read 49.6% against 49.3%, and the five checks passed in 3.7 minutes::

     utilization 49.6% (band 46.5 to 52.5%)
   scan: PASS
   PASS  placement    2 of 2 items passed, 46 s
   PASS  constrained  19 of 19 items passed, 217 s
   PASS  sdc          20 of 20 items passed, 217 s

The next CI run, on a clean clone of commit ``d513f99``, took 21.7 minutes (6 passed, 0 failed), with the closure
run's sign-off and Vt ECO sharing the machine; synthesis is now the largest part. Synthesis runs ABC once for
each instance of the lanes and equalizer groups, since the hierarchy is uniquified; that was not changed.
