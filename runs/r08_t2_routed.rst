Detailed route, GDS and first sign-off of run t2
================================================

Run t2 (RTL of commit ``0a8392a``, flow of commit ``8a1e2cd``) was routed in detail from its global route in
``build/flow_t2`` with 10 threads, then filled, reported and streamed by the stock ``do-finish`` and ``do-gds``
steps. The synthesis files of ``build/flow_t2`` were written again from the same RTL and flow during the run, and the
sign-off's ``equiv`` check holds the final netlist to that copy.

Detailed routing took 2 h 11 min and 35.6 GB, and converged in eight iterations with no violation::

   [INFO DRT-0199]   Number of violations = 31136.   (iteration 0, 37 min)
   [INFO DRT-0199]   Number of violations = 3066.    (iteration 1, 45 min)
   [INFO DRT-0199]   Number of violations = 1751.    (iteration 2, 24 min)
   [INFO DRT-0199]   Number of violations = 38.      (iteration 3, 8 min)
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 435477 um.  Total number of vias = 1127981.

Signals use M2 (155 mm), M3 (178 mm), M4 (81 mm), M5 (14 mm), M6 (6.6 mm) and M7 (0.5 mm), and nothing above M7.

Own checks on 6_final.odb
-------------------------

=====================================  ==============================================  ===============
Figure                                 Value                                           Script
=====================================  ==============================================  ===============
Utilization (plan definition)          62.7%: 16,777 um² of cells and taps, 1,498      check_floorplan
                                       um² of macros over 29,161 um²
Keep-out                               no cell and no M1 to M7 shape inside            check_floorplan
Signal shapes above M7                 0                                               check_floorplan
Scan                                   12,337 scan flops and no other flop, and a      scan_sim
                                       shift through all 16 chains of 771 and 772
                                       flops passes on the final netlist
Vt shares                              SLVT 0.67%, LVT 99.33%, RVT 0% of 125,244       vt_report
Register skew at SS / FF (extracted)   76.9 / 50.4 ps                                  skew_report
Insertion delay at SS (latest flop)    326.6 ps                                        skew_report
Macros ahead of the flop mean at FF    5.5 ps                                          skew_report
=====================================  ==============================================  ===============

The floorplan check fails on utilization above its band of 62%, and the skew report on both clock targets.

Sign-off
--------

``signoff run signoff/scrx.toml --record -j 4`` ran on the routed database in both modes at SS, TT and FF (with
today's configuration, ``-D run=flow``). Its verdict is **SIGNOFF FAIL**. The checks that failed, with their lines:

* ``slack``: 33 of 36 items pass. Setup in ``func`` at SS misses by 14.7 ps on three endpoints (from
  ``u_hop_ctrl/time_count[1]`` to ``u_lane1/u_second/middle[9]``), and hold at FF by 2.4 ps on three endpoints in both
  modes. The ``shift`` mode meets setup.
* ``electrical``: 3,355 pins over the 320 ps slew limit, all on eight constant nets, one in each first half-band with
  420 loads on one tie cell (``u_lane2/u_first_x/_3997_/A2`` at 2.392 ns). Also 11 ``scan_out`` ports met logic
  without a port buffer, because timing repair had removed their buffers.
* ``clocks``: the capture registers at the west ports arrive 91 ps after the mean clock arrival at SS (``port_skew``,
  limit 50 ps, 25 of 172 port registers over). They are the latest flops of the tree.
* ``gatesim``: the ten runs pass on the synthesized netlist and fail on the final netlist, and ``power`` and ``ir``
  could not run on the workload for the same reason. Each failure is the bench's rule that ``scan_out`` stays low in
  functional mode, which the RTL keeps and the stitched chains broke (``MISMATCH cycle 3 scan_out: expected 'h0, got
  'hffff``).

Passed (22): ``placement``, ``macros``, ``grid``, ``routing`` (no marker, open or short), ``drc`` (on 68 of the
die's 336 windows), ``lvs``, ``parasitics``, ``corners``, ``sdc``, ``constrained``, ``exceptions``, ``crossings``,
``structure``, ``equiv`` and ``rtl`` (both with ``scan_en`` held at 0), ``design``, ``bench``, ``coverage``,
``mutants``, ``size``, ``goals`` and ``lock``. ``antenna`` is N/A, because ASAP7 has no antenna rules, and the run
took 62 minutes. Its figures are in ``runs/signoff.csv`` (written with ``--record``) and its log in
``runs/excerpts/t2_signoff.txt``::

   figures: synth_cells=1.1714e+05 die_area_um2=31598 core_area_um2=30061 cell_area_um2=16666
            wire_length_um=4.3548e+05 period_ns=1 setup_slack_ns=-0.014717 hold_slack_ns=-0.002373
   SIGNOFF FAIL scrx (not signed off): 22 passed; failed: gatesim, power, ir, slack, clocks, electrical

What followed
-------------

The constant nets came from hierarchical synthesis, which could not see that the first half-bands' ``advance`` input
is tied high. That is the freeze's RTL change (``FREE_RUNNING``, commit ``86a6744``). For this database, the ECO stage
(``make eco``, ``flow/eco.tcl``) gives each load of a tie net its own tie cell, holds each ``scan_out`` low in
functional mode behind a gate on ``scan_en`` and a port buffer, and repairs the setup and hold misses on parasitics
extracted and read for each corner. Its run stopped in detailed routing (``r11_t2e_eco.rst``), so these misses
stand in ``signoff/pending``. The port skew needs the tree work of ``r09_t3_tree.rst``.
