Run c2: make signoff from a clean checkout, and the sign-off of both levels
==========================================================================

Run c2 is ``make signoff`` (12 threads) in a fresh clone of commit ``3fc07ae`` with an empty ``build/``. It carries
the grid and bump array of ``runs/r20``, the hold, fanout and slew margins of ``runs/r18``, the clock-wire estimate of
``runs/r19`` and the ECO of ``runs/r17`` before its third attempt.

Stages of make signoff
----------------------

``build/signoff_run/times.txt``::

   PASS  flow                     6060 s
   FAIL  eco                      1792 s

The flow stage by step (``Elapsed time`` of each log; detailed route 39.2 GB at its peak):

==========================  ==========
Step                        Minutes
==========================  ==========
Synthesis                   5.7
Floorplan                   1.2
Placement                   8.3
Clock tree and balancing    9.8
Global route and repair     14.2
Detailed route              50.8
Fill, final report, GDS     7.3
==========================  ==========

This machine is faster than the one of run c1 (166 minutes to GDS, ``runs/r13``). The detailed route ran seven
iterations from 29,938 violations to none, with 421,234 um of wire. The repair ECO stage stopped in its detailed route
(``runs/r17``), and ``flow/signoff.sh`` stops at a failed ECO, so no later stage ran inside ``make signoff``.

The remaining stages, by hand
-----------------------------

Run c2's routed database met every timing and electrical item before any repair (setup +18.47 ps, hold +4.07 ps on its
own extraction), so the later stages were run on it in place of the ECO's database, in the same clone, with the same
commands as ``flow/signoff.sh`` except for the start database:

* ``signoff run signoff/scrx.toml -D run=flow -j 4 --out build/sig_c2`` (44 minutes),
* ``make vt_eco VT_FROM=build/flow VT_BUILD=build/flow_vt NUM_CORES=4`` (22 minutes; run vt2), then
  ``signoff run signoff/scrx_eco.toml -D start=flow -D run=flow_vt -j 4 --out build/sig_c2_eco``,
* the project's own checks: ``make check_floorplan``, ``make vt_report`` on both databases, ``make skew_report``,
  ``make scan_sim`` on both databases, ``make latency``, ``make clock_gates`` and ``make xcheck``.

The first two sign-off runs read SIGNOFF FAIL on one kind of item only: the hold, slew and IR rows of
``signoff/pending`` that run c2 closes (``nothing fails under the pending row ...: remove the row``). Every other check
passed, ``record`` among them (the main figures within 2% of ``runs/signoff.csv``)::

   SIGNOFF FAIL scrx (not signed off): 25 passed; failed: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Commit ``67b3141`` removed those rows, and both sign-off runs were made again, whole, in ``--out build/sig_c2b`` and
``build/sig_c2b_eco``:

::

   SIGNOFF PASS scrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scrx_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

in 47 and 45 minutes, side by side. Both ran with ``--record``, which wrote ``runs/signoff.csv`` for both levels, and
so ``record`` is not applicable in them; the first runs, whose figures are the same, had passed ``record`` for
``scrx`` against run c1's figures and failed it for ``scrx_eco`` on four figures that the file did not yet hold. The
``lock`` check is not applicable in a clone outside the project's home; ``signoff lock`` in the project passes. Their
verdict lines and notes are in ``runs/excerpts/c2_signoff.txt`` and ``vt2_signoff.txt``.

============================================  ====================  ====================  ==============
Figure (sign-off)                             scrx, run c2          scrx_eco, run vt2     Limit
============================================  ====================  ====================  ==============
Setup at SS, ``func`` / ``shift``             +18.5 ps / +6.67 ns   +18.8 ps / -          0
Hold at FF, both modes                        +4.1 ps               +10.1 ps              0
Hold at TT / SS                               +7.3 / +15.2 ps       -                     0
Worst slew at FF                              184.9 ps              -                     320 ps
Port registers against their mean (SS)        38.6 ps               -                     50 ps
Clock skew (sign-off's figure)                69.0 ps               -                     -
Static drop, VDD / VSS                        1.60% / 1.26%         1.60% / 1.26%         2%
Power on the workload at TT                   119.8 mW              118.8 mW              -
Router violations, drc                        0, pass               0, pass               0
Mutants caught, all / control                 29 of 30 / 17 of 20   -                     85% / 70%
============================================  ====================  ====================  ==============

The own checks all passed: ``make check_floorplan`` (52.4% utilization by the plan's definition, band 51 to 57%, no
cell or M1 to M7 shape in the keep-out, 12,352 scan flops), ``make vt_report`` (run c2: SLVT 0.51%; run vt2: RVT
35.00%, SLVT 0.51%), ``make scan_sim`` on both databases (93 and 109 s), ``make latency`` (6 cycles), ``make
clock_gates`` and ``make xcheck``. ``make skew_report`` fails on the plan's 30 ps (``runs/r19``,
``runs/excerpts/c2_skew.txt``), as ``signoff/pending`` records. ``make handoff`` built every view of run vt2 and
read the LEF with each Liberty model back as a macro of an empty top (8 minutes).

What this run does not show
---------------------------

``make signoff`` did not run in one piece: it stopped at its repair ECO stage, and the later stages ran by hand on
the routed database that the ECO would have copied. A whole run from a clean checkout with the repair ECO routing is
still to be made.
