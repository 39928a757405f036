Run c3: make signoff in one piece from a clean checkout
=======================================================

Run c3 is ``make signoff`` (12 threads, ``SIGNOFF_CORES``) in a fresh clone of commit ``9da009b`` with an empty
``build/``, started at 18:53 and ended at 22:05 on this machine (3 hours 12 minutes), with nothing else routing beside
it. Commit ``9da009b`` has the same RTL, constraints and flow as run c2 (``runs/r21``) and adds the full-route ECO stage
(``ECO_ROUTE=full``, ``runs/r17``), the sign-off of the ECO's database and the pending list that run c2 left.

Stages of make signoff
----------------------

``build/signoff_run/times.txt`` (``runs/excerpts/c3_times.txt``)::

   PASS  flow                     5754 s
   PASS  eco                      2689 s
   PASS  vt_eco                    925 s
   PASS  signoff_scrx             1763 s
   PASS  signoff_scrx_eco         1756 s
   PASS  floorplan                  33 s
   PASS  vt_closed                   6 s
   PASS  vt_eco_shares               6 s
   FAIL  skew                      117 s
   PASS  scan_shift                 58 s
   PASS  scan_shift_eco             60 s
   PASS  latency                     6 s
   PASS  clock_gates                14 s
   PASS  four_state_reset           45 s
   make signoff: 1 stage(s) or check(s) missed

The one miss is ``make skew_report`` against the plan's own clock figures (below), which ``signoff/pending`` lists;
every stage of the build and both sign-off runs passed. The sign-off of ``scrx`` ran beside the Vt ECO and then the
sign-off of ``scrx_eco``, as ``flow/signoff.sh`` orders them.

The flow stage by step (``Elapsed time`` of each log):

==========================  ==========  ================
Step                        Minutes     Peak memory
==========================  ==========  ================
Synthesis                   5.5         0.8 GB
Floorplan                   1.1         1.1 GB
Placement                   9.5         2.1 GB
Clock tree and balancing    9.0         2.3 GB
Global route and repair     14.8        3.5 GB
Detailed route              45.6        39.4 GB
Fill, final report, GDS     7.1         4.1 GB
==========================  ==========  ================

The flow stage repeats run c2: the same flow at the same thread count gave a placement (``3_place.odb``) byte for
byte equal to run c2's, a netlist that differs only in the source paths that synthesis writes into it, and the same
slack before the ECO as run c2 (setup +18.47 ps, hold +4.07 ps).

The repair ECO stage
--------------------

``build/signoff_run/eco.log``::

   ECO: before the edits
   worst slack max 18.47
   worst slack min 4.07
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 121078 unchanged cells locked for detailed placement
   ECO: 2 cells added, 0 removed, 0 resized, 0 moved; 4 nets to reroute
   ECO: full route, wires destroyed on 120784 nets, every guide kept
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:22:42, elapsed time = 00:30:25, memory = 36862.18 (MB), peak = 40729.36 (MB)
   ECO: after the route
   worst slack max 17.02
   worst slack min 3.28

The two hold buffers mend endpoints that the round's own timing (with the ECO's hold margin) reads under its margin;
sign-off read hold +4.1 ps on run c2 without them. The full route laid all 120,784 signal and clock nets again from the
kept guides with no router violation in 30 minutes (49 minutes in ``runs/r17``, which ran beside other jobs). The
stage took 45 minutes from the routed database to GDS.

Sign-off
--------

::

   SIGNOFF PASS scrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scrx_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``scrx`` was signed off on the ECO's database (``-D run=flow_eco``) and ``scrx_eco`` on the Vt ECO of it (run vt3,
``-D start=flow_eco -D run=flow_vt``). Both ran without ``--record``, so ``record`` compared their figures with
``runs/signoff.csv`` (run c2's and run vt2's) and passed: 15 of 15 figures within their tolerance. ``lock`` is not
applicable in a clone outside the project's home; ``signoff lock`` in the project passes. Verdict lines and notes:
``runs/excerpts/c3_signoff.txt`` and ``runs/excerpts/vt3_signoff.txt``.

============================================  ====================  ====================  ==============
Figure (sign-off)                             scrx, run c3          scrx_eco, run vt3     Limit
============================================  ====================  ====================  ==============
Setup at SS, ``func`` / ``shift``             +17.0 ps / +6.67 ns   +17.3 ps / +6.62 ns   0
Hold at FF, both modes                        +3.3 ps               +9.4 ps               0
Hold at TT / SS                               +6.6 / +15.1 ps       +17.8 / +26.3 ps      0
Worst slew (SS / FF)                          251 / 174 ps          270 / 181 ps          320 ps
Port registers against their mean             39.8 ps               39.8 ps               50 ps
Clock skew (sign-off's figure)                69.8 ps               69.8 ps               -
Static drop, VDD / VSS                        1.60% / 1.26%         1.60% / 1.26%         2%
Power on the workload at TT                   119.8 mW              118.8 mW              -
Leakage at TT                                 0.911 mW              0.884 mW              -
Wire                                          421,190 um            421,190 um            -
Placed cells (sign-off)                       121,080               121,080               -
Router violations, drc                        0, pass               0, pass               0
Mutants caught, all / control                 29 of 30 / 17 of 20   -                     85% / 70%
============================================  ====================  ====================  ==============

Against run c2, the full route costs 1.5 ps of setup and 0.8 ps of hold at FF, and changes no other figure by more
than its last digit. ``frozen`` passes on ``scrx_eco``: the Vt ECO changed no port, logic, clock-tree cell, placement
or pin.

The project's own checks
------------------------

* ``make check_floorplan`` on run c3: 52.4% utilization by the plan's definition (band 51 to 57%), the keep-out clean.
* ``make vt_report``: run c3 SLVT 0.51%, RVT 0%; run vt3 RVT 35.00% (22.05% of standard-cell area), SLVT 0.51%. The
  Vt ECO swapped 42,378 cells in six rounds, with setup +17.30 ps, hold at FF +9.43 ps and at SS +26.32 ps on its own
  timing, in 15 minutes.
* ``make scan_sim`` shifted through all 16 chains of both databases; ``make latency`` (6 cycles), ``make
  clock_gates`` and ``make xcheck`` passed.
* ``make skew_report`` failed on the plan's figures (``runs/excerpts/c3_skew.txt``)::

     SS flop skew 68.7 ps, latest macro clock pin 22.7 ps ahead of the flop mean
     FF flop skew 46.3 ps, latest macro clock pin 18.4 ps ahead of the flop mean
     FAIL: register skew at SS is 68.7 ps, over the limit of 30 ps
     FAIL: macro clock pins lead the flop mean at FF by 18.4 ps, under the 40 ps needed

  The full route moved run c2's 67.8 ps, 49.4 ps and 20.0 ps by a picosecond or two; the spread still runs from
  lane 0's own flops (280.3 ps at SS) to the top-level port registers (349.0 ps). The third attempt at these figures
  is ``runs/r22_tree_trial.rst``.

Hand-off
--------

``make handoff HANDOFF_DB=build/flow_vt/results/asap7/scrx/base/6_final.odb``, in the same clone after ``make
signoff``, built the views of run vt3 in 5 minutes: GDS, LEF (obstructions on M1 to M8, supply pins on M9), the
netlist with and without supply pins, SPEF, a Liberty model at SS and one at FF (each in a session with its own corner
alone) and the SDC of each mode, and read the LEF back with each model as a macro of an empty top::

   PASS: every view written
   PASS: scrx_ss.lib and scrx.lef read back as a macro
   PASS: scrx_ff.lib and scrx.lef read back as a macro

The read-back's sample hold path at FF shows the model's hold requirement at an input, 40.69 ps (39.38 ps in
release 1.1's views), which the top must meet at the pin; the empty top gives its input no delay, so the sample path
reads it as a miss. That path shows the model, and is no check of the block.
