Run f1: make signoff of the designed clock structure, routed and signed off
===========================================================================

Run f1 is ``make signoff`` (12 threads, ``SIGNOFF_CORES``) in a fresh clone of commit ``96e59f6`` with an empty
``build/``, on a machine of 15 cores and 48 GB. It ran in one piece from 19:14 to 22:47, 3 hours 33 minutes, and is
the first run of the designed clock structure that was routed, repaired, signed off and given its Vt ECO. The only
change against run e1 (``runs/r25``) is the trunk's rule of legal widths (default width on M2 to M5, 0.16 um on M6
and M7, doubled spacing).

Stages
------

``build/signoff_run/times.txt``::

   PASS  flow                     4806 s
   PASS  eco                      3622 s
   PASS  vt_eco                   1340 s
   FAIL  signoff_scrx             2548 s
   FAIL  signoff_scrx_eco         2524 s
   PASS  floorplan                  52 s
   PASS  vt_closed                   7 s
   PASS  vt_eco_shares               7 s
   FAIL  skew                      171 s
   PASS  scan_shift                 81 s
   PASS  scan_shift_eco             96 s
   PASS  latency                     9 s
   PASS  clock_gates                18 s
   PASS  four_state_reset           67 s
   make signoff: 4 stage(s) or check(s) missed

Both sign-off runs failed on ``record`` alone, and on one figure of it::

   FAIL  record       14 of 15 items passed, 0 s
           fail wire_length_um: 4.5679e+05, recorded as 4.2123e+05 (within 8.42e+03)
   SIGNOFF FAIL scrx (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL scrx_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

``runs/signoff.csv`` still held run c2's figures, and the structure routes 8.4% more wire (456,785 um against
421,234 um; M2 153,808, M3 186,044, M4 91,023, M5 20,640, M6 4,780, M7 490 um). The cause of the longer wire was not
analysed further. ``lock`` is not applicable in the clone, which has no locked set beside it; ``signoff lock`` in
the working checkout reads LOCK PASS.

``signoff run --record`` on the run's own databases then renewed ``runs/signoff.csv`` (``--out`` of their own, 4
workers each)::

   signoff run signoff/scrx.toml --record -D run=flow_eco -j 4
   signoff run signoff/scrx_eco.toml --record -D start=flow_eco -D run=flow_vt -j 4

Their verdicts are given in the section "Record" below.

The flow stage by step
----------------------

==========================  ==========  ================
Step                        Minutes     Peak memory
==========================  ==========  ================
Synthesis                   4.1         0.4 GB
Floorplan (all steps)       1.0         1.1 GB
Placement                   7.4         2.1 GB
Clock structure and trim    7.3         3.2 GB
Global route and repair     9.4         3.4 GB
Detailed route              43.5        39.8 GB
Fill, final report, GDS     4.6         4.0 GB
==========================  ==========  ================

This machine was faster than run e1's (synthesis 4.1 minutes against 7.5, placement 7.4 against 16.7). The detailed
route converged: ``29621 3135 1765 47 15 14 14 0`` violations after its iterations, where run e1's stalled at 9 to 25
``Rect Only`` violations on M4 and M5. The 0.16 um trunk on M6 and M7 routed clean.

The tree and the global route
-----------------------------

The wider trunk changed the tree against run e1. On the placement estimate the latest tree without a delay chain was
the lane 0 half-bands at 437.6 ps (run e1's target, 370.6 ps, had been set by a tap macro's lead); the tree stage
added 105 delay buffers, and its timing repair placed 5,060 hold buffers (run e1: 4,825). The trial global route's
trim then removed stages, to a common target of 392.2 ps. The global-route stage met setup (WNS +0.075 ps after
repair) with 475 hold buffers (run e1: 285) and no overflow. ``make skew_report`` on its ``5_1_grt.odb``::

   SS flop  latency min  381.3 mean  400.3 max  421.0 ps over 12382 pins
   FIGURE register_skew_ss_ps 39.7
   FIGURE register_skew_ff_ps 48.7
   FIGURE macro_lead_ss_ps 82.5
   FIGURE macro_advance_ff_ps 29.4
   FIGURE insertion_ss_ps 421.0

The taps stood 204 to 236 ps after the pin at SS on this estimate, against 130 to 180 ps in run e1: the root drives
all fourteen taps on one net, and the global route's estimate gives the 0.16 um wire about five times the width of
run e1's illegal one. Routed and extracted the tree is much earlier (below), so the estimate overstates the wide
trunk's delay; the figures at the global route are no guide to the routed ones for this trunk.

The repair ECO
--------------

The ECO read the routed database's extracted parasitics and trimmed the clock first::

   Clock trim (extracted): latest tree without a delay chain at 333.0 ps at SS
   Clock trim: clock_macro_3 at 263.1 ps sets the target to 333.1 ps for its macro's lead
   Clock trim: round 1 u_eq_gate0/u_cell   1721 registers min  315.3 mean  326.9 max  340.3 ps,    6.3 ps early
   Clock trim (extracted): 0 delay buffers added

The trim changed the delay chains by whole stages (several taps lost one ``BUFx2``), and then repair placed 40 hold
buffers and removed 13 cells: hold went from -6.12 to +2.91 ps and setup from +9.46 to +15.00 ps on the ECO's own
extracted timing. 93 nets were to be routed.

The incremental route of those nets stopped after 353 s on ``[ERROR DRT-1231] Pin
u_eq/g_group\[0\].u_group/product_re_low\[0\]\[20\]$_DFF_P_/SE does not have access point``, a scan-enable net that
the ECO did not touch. The retry that destroys such a net's wire never ran: the router's Tcl error carries only its
code, ``DRT-1231``, and the script looked for the pin's name in it, so it fell through to the full route at once. The
full route (wires destroyed on 120,335 nets, guides kept) took 2,582 s and ended with no violation. The fix (the
router's output is captured with ``utl::teeStringBegin`` and searched for the pin) came after this run; see
"After the run".

Sign-off figures
----------------

From ``build/signoff/scrx/report.json`` (run f1) and ``build/signoff/scrx_eco/report.json`` (its Vt ECO, run vt-f1):

=======================================  ===============  ===============  ===============
Figure                                   Run c3 (1.2)     f1               vt-f1
=======================================  ===============  ===============  ===============
Setup at SS, ``func``                    +17.0 ps         +15.0 ps         +15.2 ps
Hold at FF (both modes)                  +3.3 ps          +2.9 ps          +5.4 ps
Hold at TT / SS                          +6.6 / +15.1 ps  +14.9 / +19.3    +17.4 / +23.4
Setup at SS, ``shift``                   +6.67 ns         +6.67 ns         +6.67 ns
Mean clock arrival SS / TT / FF          302.4 / 230.3 /  323.7 / 249.5 /  same
                                         189.3 ps         207.8 ps
Port registers' spread (``clocks``)      39.8 ps          13.2 ps          13.2 ps
Sign-off clock skew                      69.8 ps          31.9 ps          31.9 ps
Clock-pin slew                           31.4 ps          45.8 ps          45.8 ps
Static drop VDD                          1.60%            1.61%            1.61%
Power at TT on the workload              119.8 mW         117.8 mW         116.8 mW
Clock network power                      17.2 mW (c2)     14.36 mW         14.36 mW
Leakage at TT                            0.911 mW         0.916 mW         0.887 mW
Utilization (sign-off's figure)          51.0%            50.9%            50.9%
Wire length                              421,234 um (c2)  456,785 um       456,785 um
Router violations, drc                   0, 0             0, 0             0, 0
=======================================  ===============  ===============  ===============

The Vt ECO moved 42,442 cells (35.00%) to RVT with 0.81% SLVT (``make vt_report``), and ``frozen`` passed.

Clock power by group
--------------------

``make power_groups`` on run f1's database and sign-off's ``power/instances.tsv`` (the script read 59,135 of its lines
as unmatched at first, since sign-off writes bus bits as ``name[0]`` and the database keeps ``name\[0\]``; it now
tries the escaped name too)::

   Group                                       Cells   Power (mW)   Leakage (mW)
   Clock delay stages                             68        0.095         0.0000
   Clock gates                                    12        0.018         0.0000
   Clock local trees                            2899       13.825         0.0073
   Clock trunk, taps and macro branches           22        0.417         0.0001
   Hold buffers                                 4950        0.973         0.0041
   Logic                                      248551       31.322         0.0979
   Register files                                  6       31.467         0.7734
   Registers                                   12382       21.696         0.0328
   Total                                                   99.813
   FIGURE clock_network_power_mw 14.355

The instance total leaves out the 3 mW that sign-off adds to each register file (18 mW), which brings it to sign-off's
117.8 mW. Against run c2's grouping (``runs/r20``; run c3 has the same tree) the clock network falls from 17.16 mW in
2,446 cells to 14.36 mW in 3,001 cells, 12.2% of the block's power against 14.3%: the local trees are ``BUFx4`` to
``BUFx8`` below the taps and gates, and ``BUFx24`` stands only at the root.

The plan's clock figures, routed and extracted
----------------------------------------------

``make skew_report`` on the repaired database (the own check of ``make signoff``)::

   SS flop  latency min  317.9 mean  332.1 max  346.4 ps over 12382 pins
   SS flop skew 28.5 ps, latest macro clock pin 66.4 ps ahead of the flop mean
   FF flop  latency min  195.4 mean  212.6 max  228.3 ps over 12382 pins
   FF flop skew 32.9 ps, latest macro clock pin 23.4 ps ahead of the flop mean
   FAIL: macro clock pins lead the flop mean at FF by 23.4 ps, under the 40 ps needed

=======================================  ===========  ===========  ===========  ===========
Figure (plan)                            Run c3       d5/e1 (GRT)  f1 (GRT)     f1 routed
=======================================  ===========  ===========  ===========  ===========
Register skew at SS (30 ps)              68.7         38.6         39.7         **28.5**
Register skew at FF                      46.3         33.6         48.7         32.9
Latest macro ahead of flop mean, FF (40) 18.4         34.2         29.4         23.4
Latest macro ahead of flop mean, SS      -            91.5         82.5         66.5
Mean / latest flop at SS (311.5)         311.5 / -    374.6/396.4  400.3/421.0  332.1/346.4
Hold buffers after the tree / at GRT     5,480 / 496  4,825 / 285  5,060 / 475  -
=======================================  ===========  ===========  ===========  ===========

(c2's hold-buffer counts; run c3 repeats run c2's flow.) Register skew meets the plan's 30 ps at SS routed, for the
first time in this project. The macros' lead at FF and the insertion delay miss:

* Macro lead. The ECO trim gives every tap macro at least 70 ps of lead at SS, and after the repair the latest
  (``u_tap_ram1``) leads the flop mean by 66.5 ps at SS but by 23.4 ps at FF, 0.35 of its SS value. Each tap macro's
  clock arrives about 120 ps after its tap at SS (the gate's ``ICGx1``, the ``BUFx8`` beside it and the wire to the
  macro's pins), and sign-off gives the wires the same capacitance at every corner (73.1 pF in all), so that
  branch, with more wire than the flops' buffered local trees, shrinks less at FF than they do. 40 ps at FF would need about 115 ps at SS, which delays
  every register's target by about 45 ps; the burst macros, fed from the trunk, lead by 50.2 and 59.1 ps at FF.
* Insertion delay. The mean flop arrives 332.1 ps after the pin at SS against run c3's 311.5 ps: the common target is
  set by the tap macros' 70 ps lead (333.1 ps); the taps stand 118 to 179 ps after the pin at SS, and the gated trees
  take 150 to 200 ps below their taps (gate, delay chain and local tree; the equalizer's group 0 has 1,721 flops).

These are the third recorded attempts of the structure at those figures (d2 on placement estimates, d5 and e1 on a
trial global route, f1 routed with the ECO's trim on extracted parasitics), and both stay in ``signoff/pending``.

Record
------

The two ``--record`` runs on run f1's databases (``runs/excerpts/f1_signoff_record.txt``,
``runs/excerpts/vt-f1_signoff_record.txt``)::

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS scrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scrx_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check gave the same verdict as in ``make signoff``. ``runs/signoff.csv`` now holds run f1's and run
vt-f1's figures, so ``record`` in the next run compares against them. A ``make signoff`` of a commit with this file
has not been run in one piece.

The ECO's incremental route, tried again
----------------------------------------

With the fix of commit ``e9d7761`` (the router's output captured with ``utl::teeStringBegin`` and searched for the
pin), ``make eco`` ran again on run f1's routed database (12 threads, its own build folder). Its edits were the same
(40 cells added, 13 removed, 93 nets to route), and the retry now works::

   ECO: incremental1 route took 405 s, stopped: DRT-1231: Pin u_eq/g_group\[0\].u_group/product_re_low\[0\]\[20\]$_DFF_P_/SE does not have access point, 0 violations
   ECO: DRT-1231 on net17189, an untouched net: its wire goes and its guides come back
   ECO: incremental2 route, 120334 signal nets keep their wires, 162 have none

The second try passed pin access but did not converge. Violations after each iteration::

   225 189 185 185 178 178 178 178 178 178

   Viol/Layer          M1     M2
   Metal Spacing       87     90
   Short                0      1

It was stopped after 33 minutes (ten iterations, 42 GB peak), longer than the whole full route of the run (43
minutes) would have left. Cause, as far as read: the untouched nets keep their wires but lose their guides, so the
router cannot rip up a neighbour of a new hold buffer, and the spacing conflicts between the new cells' M1 and M2
access and the kept wires stay. Sign-off's notes on closing (``signoff help closing``, section "asap7, at 20,000 cells and more") report the same kind of retry routing 40 hold buffers clean in 15
minutes where the router could move neighbours. The next step is to keep the guides, and free the wires, of the nets
within a few rows of each changed cell, so that the router can move them; that has not been written. Until then the
full route closes the ECO (run f1: 2,582 s, no violation), and it is the default again (``ECO_ROUTE=full``, commit
after this record), so that ``make signoff`` does not spend 40 minutes on incremental tries first.

After the run
-------------

Pictures of run f1 made from its databases: ``runs/f1_vt_routed.png`` (the Vt ECO's routed database, without its
supply wiring), ``runs/f1_units.png`` (``make unit_image`` on the repaired database: the lane bands hold 99.4 to
99.9% of each lane's cells, ``make check_floorplan``) and ``runs/f1_tree.png`` (``make tree_image``: feeder, root,
trunk lines to the 14 taps, the 12 gates, the macro branches and the local trees' buffers by region).
