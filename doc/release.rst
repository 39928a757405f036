Release 1.3
===========

Release 1.3 of ``scrx`` delivers the block as the Vt recovery ECO (run vt-g1) of run g1, with its hand-off views
(``runs/r27_g1_reset_and_scan_en.rst``). It mends a fault of release 1.2 and earlier: two beats of a cut burst left
after the edge that first sampled ``rst_n`` low, against the AXI4-Stream rule that ``TVALID`` is low during reset.
Every ``out_*`` port register is now cleared on that edge. Release 1.2 should not be used.

Run g1 is one ``make signoff`` from a clean checkout of commit ``9e3fa0d`` with 12 threads. The flow, the repair ECO
and the Vt ECO ran through; the two sign-off stages of that run were killed by the machine's memory limit, because a
second sign-off run was started beside them, and ``signoff run --record`` on the same databases then read **SIGNOFF
PASS** on both levels: ``scrx`` on run g1 (27 passed) and ``scrx_eco`` on run vt-g1 (28 passed). By the project's
rule the design is not signed off: no ``make signoff`` has passed in one piece, and ``make skew_report`` misses the
plan's own clock figures (``signoff/pending``).

What changed since release 1.2
------------------------------

* Every ``out_*`` port register is cleared on the edge that first samples ``rst_n`` low, as ``cfg_tready`` already
  was, so no beat leaves during reset (the specification, interface and integration notes say so in place of the two-cycle
  drain). The locked bench checks it with no beat allowed after that edge.
* Sign-off times ``scan_en`` in the shift mode with its 3.0 ns budget, to every SE pin and through the ``scan_out``
  gates; release 1.2 held it constant in both modes and left its tree untimed. Run vt-g1 leaves 2.23 ns of setup at
  SS on that tree.
* The designed clock structure (feeder, root, trunk and taps, twelve region gates, trimmed local trees, lane bands),
  first routed in run f1 (``runs/r26``): register skew 30.0 ps at SS (68.7 ps in release 1.2), the port registers
  within 17.6 ps of their mean (39.8 ps), a clock network of 14.56 mW.
* Setup at SS +8.5 ps and hold at FF +1.5 ps (+17.0 and +3.3 ps in release 1.2); Vt ECO +8.3 and +1.5 ps.

What is delivered
-----------------

* The RTL, its testbench, reference model and bench cases, and the constraints of both modes.
* The flow that rebuilds runs g1 and vt-g1 from a clean checkout (``make signoff``).
* The hand-off views of run vt-g1 (``make handoff HANDOFF_DB=build/flow_vt/results/asap7/scrx/base/6_final.odb`` after
  ``make signoff``): GDS, LEF, Liberty at SS and FF (each written in a session with its own corner alone), the netlist
  with and without supply pins, SPEF and the SDC of each mode, each Liberty model read back with the LEF as a macro
  of an empty top. They are built, not kept in the repository. :doc:`integration` says how to use them.

Known limits
------------

* ``make skew_report`` fails: the latest tap macro leads the flop mean by 26.2 ps at FF against the plan's 40 ps, the
  mean flop arrives at 370.4 ps at SS against run c3's 311.5 ps, and register skew is 30.0 ps at SS against 30 ps.
* Hold at FF is thin: +1.5 ps on a ``scan_in`` path.
* The Vt ECO judges slack in ``func``, where ``scan_en`` is held at 0, so it moves the scan enable's buffers to RVT:
  the tree's insertion delay grows from 3.38 to 4.63 ns at SS, inside the shift budget.
* Utilization is 52.5% on the fixed outline against 54%.
* The SRAM macros have a typical view only, so power, IR drop and the paths through them are estimates.
* The hand-off LEF has not been read by a top-level router, and its Liberty models are nominal (no OCV).

Release 1.2
===========

Release 1.2 of ``scrx`` delivers the block as the Vt recovery ECO (run vt3) of run c3, with its hand-off views. Run c3
is one ``make signoff`` in one piece from a clean checkout at commit ``9da009b``, with an empty ``build/`` and 12
threads: the flow to GDS, the repair ECO with its full route, ``signoff run`` of ``scrx`` on the ECO's database, the Vt
recovery ECO and ``signoff run`` of ``scrx_eco`` on it, then the project's own checks, in 3 hours 12 minutes
(``runs/r23_c3_make_signoff.rst``). Both levels read **SIGNOFF PASS**: ``scrx`` on run c3 (28 passed) and
``scrx_eco`` on run vt3 (29 passed). Of the project's own checks only ``make skew_report`` fails, on the plan's own
clock figures, which ``signoff/pending`` lists.

Release 1.1 (tag ``v1.1``) was signed off on the same flow, with its later stages run by hand after the repair ECO
stopped; release 1.2 has the same RTL, constraints and flow and is the first release that ``make signoff`` made
whole.

What changed since release 1.1
------------------------------

* The repair ECO routes every net again from its guides (``ECO_ROUTE=full``), and ``make signoff`` signs off the
  ECO's database: in run c3 it added two hold buffers and routed with no router violation in 30 minutes
  (``runs/r17_eco_route.rst``, ``runs/r23_c3_make_signoff.rst``).
* The full route costs 1.5 ps of setup and 0.8 ps of hold at FF against run c2; no other sign-off figure moves by more
  than its last digit.
* A third attempt at the plan's clock figures, a second balancing pass on global-route parasitics with repeaters on
  the macros' clock taps, was tried on a copy of run c2 and routed: 49.2 ps of register skew at SS and 19.9 ps of
  macro advance (``runs/r22_tree_trial.rst``). It is not part of the flow.

What is delivered
-----------------

* The RTL, its testbench, reference model and bench cases, and the constraints of both modes.
* The flow that rebuilds run c3 and run vt3 from a clean checkout (``make signoff``).
* The hand-off views of run vt3 (``make handoff HANDOFF_DB=build/flow_vt/results/asap7/scrx/base/6_final.odb`` after
  ``make signoff``): GDS, LEF, Liberty at SS and FF (each written in a session with its own corner alone, from the
  constraints without a driving cell on ``clk``), the netlist with and without supply pins, SPEF and the SDC of each
  mode, each Liberty model read back with the LEF as a macro of an empty top. They are built, not kept in the
  repository. :doc:`integration` says how to use them.

What is closed
--------------

* Function: the bench passes on the RTL and on the final netlists of both databases, with 100% line and branch
  coverage, and 29 of 30 and 17 of 20 mutants caught. Equivalence, crossings, structure and the RTL check pass.
* Timing: setup at SS +17.0 ps in ``func`` and +6.67 ns in ``shift``; hold +3.3 ps at FF, +6.6 ps at TT and +15.1 ps
  at SS in both modes; after the Vt ECO, setup +17.3 ps and hold at FF +9.4 ps. The port registers lie within
  39.8 ps of their mean arrival.
* Layout: the fixed outline, the keep-out, signals on M2 to M7, a clean router, and sign-off's routing, grid, macros,
  placement, drc and lvs checks. Static drop 1.60% on VDD and 1.26% on VSS.
* The Vt recovery ECO: 35.00% of the cells are RVT and 0.51% SLVT, with no placement, wire or clock-tree cell changed
  (sign-off ``frozen``); the block's leakage at TT fell from 0.911 to 0.884 mW.
* Power: 119.8 mW on the bench workload at TT before the Vt ECO and 118.8 mW after it, with each register file
  taken at 3 mW.

What is open
------------

* The plan's own clock figures: register skew 68.7 ps at SS against 30 ps, and the latest macro 18.4 ps ahead of the
  flops at FF against 40 ps, after three attempts (``signoff/pending``). Sign-off's clock and port checks pass.
* Utilization is 52.4% on the locked outline against 54%.
* The hand-off LEF has not been read by a top-level router, and its Liberty models are nominal (no OCV).

Release 1.1
===========

Release 1.1 of ``scrx`` delivers the block as the Vt recovery ECO (run vt2) of run c2, with its hand-off views. Run c2
is ``make signoff`` from a clean checkout at commit ``3fc07ae``. Its flow stage built the block to GDS; its repair ECO
stage stopped in detailed routing, and run c2 needed no repair, so the Vt ECO, both sign-off runs and the project's own
checks were run on run c2's routed database by hand, with the pending list of commit ``67b3141``. Both levels read
**SIGNOFF PASS**: ``scrx`` on run c2 and ``scrx_eco`` on run vt2 (``runs/r21_c2_signoff.rst``).

What changed since release 1.0
------------------------------

* Static drop: a regular bump array over the whole outline (both rails reach every edge alike, each bump feeds every
  strap of its rail under its pad), M8 and M9 straps at the deck's largest width (2.0 um every 6.0 um), and M6 stripes
  over the register files. The drop went from 3.30% and 4.38% (run c1) to 1.60% and 1.26% (``runs/r20_ir_drop.rst``).
* Hold and slew, closed in the flow: a 25 ps hold margin on input-port paths, a fanout limit of 32 and a 20% slew
  margin. Run c2 meets hold at FF by 4.1 ps and slew by 135 ps with no repair ECO (``runs/r18_hold_and_slew.rst``).
* The repair ECO times on the start run's own SPEF, since extraction inside the round dropped the router's patches
  and caused the million violations of release 1.0; its route now lays every net again from its guides by default
  (``runs/r17_eco_route.rst``).
* Clock wires are estimated with the routed layer mix, and ``make skew_report`` reads its routed extraction into the
  timer (``runs/r19_tree_balance.rst``).
* A check that no gated clock is high while ``clk`` is low (``make clock_gates``), in CI and in ``make signoff``.

What is delivered
-----------------

* The RTL, its testbench, reference model and bench cases, and the constraints of both modes.
* The flow that rebuilds run c2 from a clean checkout (``make gds``), the Vt recovery ECO (``make vt_eco``) and the
  whole sign-off (``make signoff``).
* The hand-off views of the Vt ECO database (``make handoff HANDOFF_DB=build/flow_vt/results/asap7/scrx/base/6_final.odb``
  after ``make vt_eco VT_FROM=build/flow``): GDS, LEF, Liberty at SS and FF, the netlist with and without supply pins,
  SPEF and the SDC of each mode, each Liberty model read back with the LEF as a macro of an empty top. They are
  built, not kept in the repository. :doc:`integration` says how to use them.

What is closed
--------------

* Function: the bench passes on the RTL and on the final netlists of both databases, with 100% line and branch
  coverage, and 29 of 30 and 17 of 20 mutants caught. Equivalence, crossings, structure and the RTL check pass.
* Timing: setup at SS +18.5 ps in ``func`` and +6.67 ns in ``shift``; hold +4.1 ps at FF, +7.3 ps at TT and +15.2 ps
  at SS in both modes; after the Vt ECO, setup +18.8 ps and hold at FF +10.1 ps. The port registers lie within
  38.6 ps of their mean arrival.
* Layout: the fixed outline, the keep-out, signals on M2 to M7, a clean router, and sign-off's routing, grid, macros,
  placement, drc and lvs checks. Static drop 1.60% on VDD and 1.26% on VSS.
* The Vt recovery ECO: 35.00% of the cells are RVT and 0.51% SLVT, with no placement, wire or clock-tree cell changed
  (sign-off ``frozen``); the standard cells' leakage at TT fell from 0.1353 to 0.1098 mW.
* Power: 119.8 mW on the bench workload at TT before the Vt ECO and 118.8 mW after it, with each register file
  taken at 3 mW.

What is open
------------

* ``make signoff`` in one piece from a clean checkout: in run c2 its repair ECO stage stopped in detailed routing
  (DRT-1231 after two iterations with 62 violations). The stage now routes every net again from its guides by default (``ECO_ROUTE=full``); on run c2 that route closed
  with no violation in 49 minutes (``runs/r17_eco_route.rst``), and a whole ``make signoff`` with it is still to run.
* The plan's own clock figures: register skew 67.8 ps at SS against 30 ps, and the latest macro 20.0 ps ahead of the
  flops at FF against 40 ps. Sign-off's port check passes.
* Utilization is 52.4% on the locked outline against 54%.
* The hand-off LEF has not been read by a top-level router, and its Liberty models are nominal (no OCV).

Release 1.0
===========

Release 1.0 of ``scrx`` delivers the block as the Vt recovery ECO of the closure run (run vt on run c1), with its
hand-off views. Its figures come from run c1, made with the RTL of commit ``f61ab84`` and the flow of commit
``d141fbb``, and from run vt, made with the flow of commit ``d513f99``. The block is **not signed off**: sign-off reads
SIGNOFF FAIL on both databases, on the misses below, and every miss stands in ``signoff/pending``.

What is delivered
-----------------

* The RTL, its testbench, reference model and bench cases, and the constraints of both modes.
* The flow that rebuilds the closure run from a clean checkout (``make gds``), the Vt recovery ECO (``make vt_eco``)
  and the whole sign-off (``make signoff``).
* The hand-off views of the ECO database (``make handoff HANDOFF_DB=build/flow_vt/results/asap7/scrx/base/6_final.odb``):
  GDS, LEF, Liberty at SS and FF, the netlist with and without supply pins, SPEF and the SDC of each mode. They are
  built, not kept in the repository. :doc:`integration` says how to use them.

What is closed
--------------

* Function: the bench passes on the RTL and on the final netlists of both runs, with 100% line and branch coverage,
  and 29 of 30 and 17 of 20 mutants caught. Equivalence, crossings, structure and the RTL check pass.
* Timing: setup at SS is met in both modes (+15.8 ps in ``func``), and the clocks check passes in both modes at every
  corner, with the port registers within 24.5 ps of their mean arrival.
* Layout: the fixed outline (a core of 220.536 x 157.68 um), the keep-out, signals on M2 to M7, a clean router, and
  sign-off's routing, grid, macros, placement, drc and lvs checks.
* The Vt recovery ECO: 35.00% of the cells are RVT and 0.51% SLVT, the ECO changed no placement, wire or clock-tree
  cell (sign-off ``frozen``), and the standard cells' leakage at TT fell from 0.1346 to 0.1094 mW.
* The corrected planned size: 113,197 cells synthesized and 123,459 routed, against about 113,000 and 125,000.
* Power: 118.2 mW on the bench workload at TT after the ECO, with each register file taken at 3 mW.
* CI: 21.0 minutes on a clean clone, with every check of the earlier 34.4-minute run (``runs/r14_ci_time.rst``).

What is open
------------

* Hold at FF misses by 0.3 ps in both modes on one path, from ``scan_in[12]`` through a hold buffer that is already
  RVT, so no Vt swap can mend it. It needs one more hold buffer, and the repair ECO that adds it does not route yet.
* Slew at FF misses by up to 2.7 ps on the ten loads of one ``BUFx10`` net. The repair ECO's ``repair_design`` adds a
  buffer there, with the same routing limit.
* Static IR drop reads 3.29% on VDD and 4.37% on VSS, against 2%, at the south-east burst macro with the bump points
  that :doc:`integration` assumes. The grid over the burst macros needs more M5 and M6 straps, which takes a rebuild
  from the floorplan.
* The repair ECO stage (``make eco``) edits and legalizes as planned, but its detailed route reads close to a million
  violations after its first fifth (three attempts, ``runs/r11``, ``r12``, ``r13``). The cause is not confirmed.
* The plan's own clock figures: register skew 50.4 ps at SS against 30 ps, and the latest macro 37.4 ps ahead of the
  flops at FF against 40 ps. Utilization is 52.0% on the locked outline against 54%.
* ``make signoff`` was run stage by stage on runs c1 and vt, not yet in one piece from a clean checkout, and it stops
  at the repair ECO until that routes.

Sign-off's drc reads a sample of windows. On the released database it was run with its default draw and twice more
with other seeds:

======================  ========  ======  =======================================================
Draw                    Windows   Result  Markers in rules that stock blocks break too (not judged)
======================  ========  ======  =======================================================
Default                 79        pass    78,893 in 18 rules
``--seed 2``            79        pass    78,369 in 17 rules
``--seed 3``            79        pass    76,738 in 16 rules
======================  ========  ======  =======================================================

Each draw covers 79 of the die's 391 windows of 10 um, so the three together cover at most 237 of them.
