Static drop: where it builds up, and the grid and bumps that cure it
=====================================================================

Run c1's sign-off read 3.30% on ``VDD`` and 4.38% on ``VSS`` against the 2% limit, both at the pin of
``u_burst_ram1`` in the south-east corner. This record reads where the drop builds up, tests three candidate causes
on copies of c1's routed database, and gives the grid that the next closure run (c2) is built with.

Where the drop lies
-------------------

``flow/ir_layers.py`` draws the drop of every cell pin from sign-off's ``ir/NET.voltage.csv`` (blue 0%, red 4.4%)
and gives its worst by quarter::

   VDD: 268528 pins, worst drop 3.30% at (218.5, 19.1) um       VSS: worst drop 4.38% at (218.5, 18.7) um
     south-west  worst  2.83%  mean  1.10%                        south-west  worst  3.11%  mean  2.34%
     south-east  worst  3.30%  mean  1.43%                        south-east  worst  4.38%  mean  2.23%
     north-west  worst  2.83%  mean  1.00%                        north-west  worst  2.47%  mean  1.40%
     north-east  worst  2.98%  mean  1.32%                        north-east  worst  2.36%  mean  0.91%

.. image:: ir/c1_VSS_drop.png
   :width: 45%
.. image:: ir/c1_VDD_drop.png
   :width: 45%

(``runs/ir/c1_VSS_drop.png`` left, ``c1_VDD_drop.png`` right.) ``VSS`` drops most in the band south of y = 50 um, under
no ``VSS`` bump, and the macros' own pins stand out as points above the cells around them.

Sign-off's files hold only the cell pins, so the drop by layer comes from ``flow/ir_layers.tcl``, which solves one net
with sign-off's instance power (``power/instances.tsv``, plus the 3 mW that sign-off adds to each macro), the feed
points of ``signoff/scrx.toml`` and the layer resistances that sign-off prints. It reads the same worst drop as
sign-off (3.30% and 4.38%). Run again with the layers from the top down made ideal in turn, the fall of the worst drop
at each step is the share of that layer::

   Layers made ideal      VSS worst   share        VDD worst   share
   none (run c1)            4.38%                    3.30%
   M9                       1.52%      2.86          1.98%      1.32
   M8, V8                   1.19%      0.33          -
   M7, V7                   1.07%      0.12          -
   M6, V6                   0.78%      0.29          -
   M5, V5                   0.50%      0.28          -
   M4, M3, V4 to V2         0.28%      0.22          -
   M2, V1                   0.00%      0.28          -

The ``VDD`` column stops at M9: its runs below M9 had not finished when the machine that held c1's database was
replaced, and that database went with it, so those figures were never read. The ``VSS`` column is whole.

Two thirds of the ``VSS`` drop and 40% of the ``VDD`` drop lie in M9 alone: with one bump every 54 by 50 um and the
straps 1.6 um wide every 10.8 um, M9 carries the current sideways from the few straps under a bump to the rest. The
grid below M8 carries about 1.5 points, half of it in the macros' connection and the rails.

Power by group
--------------

From sign-off's ``power/instances.tsv`` of run c1 (typical corner, the workload's activity), grouped by cell:

===============================  =======  ==========  ==============
Group                            Cells    Power (mW)  Leakage (mW)
===============================  =======  ==========  ==============
Register files (models)          6        31.48       0.773
Register files (3 mW added)      6        18.00       -
Logic                            99,904   30.36       0.090
Registers                        12,352   21.63       0.033
Clock tree (buffers, gates,      2,125    16.75       0.010
dummy loads)
Hold buffers                     4,875    0.97        0.004
===============================  =======  ==========  ==============

The six macros draw 49.5 of the 119.2 mW, and their models alone already give 5.2 to 5.5 mW each on this workload,
which the 3 mW of the specification comes on top of in sign-off. The hold buffers draw under 1%, so removing them would
not move the drop. The tree draws 14%, 1,446 of its buffers being ``BUFx24``, which is a possible saving that this
record does not pursue.

Candidate causes, judged on c1's routed database
------------------------------------------------

Each change above M7 was built on a copy of c1's routed database by ``flow/pdn_trial.tcl`` (the grid of
``flow/pdn.tcl`` built again; with ``pdn.tcl`` unchanged the copy reads 4.38% again) and judged first with
``flow/ir_layers.tcl`` and then with ``signoff run signoff/scrx.toml --only ir`` in an ``--out`` of its own.

1. The bump array. The old ``VSS`` rows stood at y = 55, 105 and 150 um and the ``VDD`` rows at 30, 80 and 130 um, so no
   ``VSS`` bump lay within 49 um of the south edge. ``flow/bumps.py`` now writes a regular array: rows at y = 31, 81 and
   131 um, each holding both rails alternating every 27 um, every row starting on the other rail than the one below.
   Each rail keeps one bump every 54 um along a row and one row in two (no denser than before, 12 bumps a rail), both
   rails reach every edge alike, and each bump feeds every strap of its rail under its pad. On c1's grid alone,
   sign-off read ``VSS`` 2.70% (from 4.38%) and ``VDD`` 3.60% (from 3.30%; ``build/sig_ir_bumps``), so the
   array alone cannot pass: the straps between the bumps still carry too much.
2. M8 and M9 at the deck's widest. The deck allows 2.0 um (rules M8.W.5 and M9.W.5) and 1.0 um of spacing between wide
   shapes (M8.S.8, M9.S.8), so the straps went from 1.6 um every 10.8 um to 2.0 um every 6.0 um, which is 2.25 times
   the metal per rail. With the old array: ``VDD`` 1.68%, ``VSS`` 2.02%. With the new array: ``VDD`` 1.91%, ``VSS``
   1.53% (``flow/ir_layers.tcl``). With both, the worst six pins of each rail are the six macros' own (1.4 to 1.9%),
   against 0.9% for the worst cell pin.
3. The macros' own connection. Over an 8.36 um wide macro the core grid gives about three M5 straps a rail, joined to
   M6 only every 5.4 um, so each macro's current runs down thin M5 segments into its M4 bars. A macro grid of M6
   stripes every 1.08 um a pair over each macro, joined down to M5 and up to M7, cut that path. This change lies below
   M8, so it needs a rebuild, but it touches only the area over the macros; on the copy it read ``VDD`` 1.65% and
   ``VSS`` 1.27% with the new array.

Sign-off on the copy with all three (``signoff run signoff/scrx.toml --only ir -D run=ir_trials -D final=macro --out
build/sig_ir_macro``)::

   Percentage drop  : 1.60 %     (VDD)
   Percentage drop  : 1.25 %     (VSS)
   note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 72 points of power.sources

================================  ===========  ===========  =============================
Grid and array on c1's routing    VDD          VSS          How read
================================  ===========  ===========  =============================
c1 as built                       3.30%        4.38%        sign-off (run c1)
New array                         3.60%        2.70%        sign-off (``sig_ir_bumps``)
Wide M8 and M9, old array         1.68%        2.02%        ``flow/ir_layers.tcl``
Wide M8 and M9, new array         1.91%        1.53%        ``flow/ir_layers.tcl``
All three                         1.60%        1.25%        sign-off (``sig_ir_macro``)
================================  ===========  ===========  =============================

The copy keeps c1's signal wiring, which the denser M6 over the macros now crosses, so it is a measure of the drop
only. ``flow/pdn.tcl`` and the power sources of both sign-off configurations carry the three changes for run c2,
which routes around the new stripes.

Run c2
------

Run c2 (``make signoff`` at commit ``3fc07ae``) was built from the floorplan with the three changes and routed clean
around the new M6 stripes. Its sign-off (``signoff run signoff/scrx.toml -D run=flow``, the routed database before any
ECO) reads::

   Percentage drop  : 1.60 %     (VDD)
   Percentage drop  : 1.26 %     (VSS)

so the ``ir`` item passes on both rails, and the pending row failed as stale and is removed. By quarter
(``flow/ir_layers.py`` on sign-off's voltage files; ``runs/ir/c2_VDD_drop.png`` and ``c2_VSS_drop.png``, same colour
scale as run c1's)::

   VDD: 269880 pins, worst drop 1.60% at (218.5, 19.1) um       VSS: worst drop 1.26% at (176.2, 59.3) um
     south-west  worst  1.07%  mean  0.28%                        south-west  worst  1.23%  mean  0.33%
     south-east  worst  1.60%  mean  0.37%                        south-east  worst  1.26%  mean  0.38%
     north-west  worst  1.15%  mean  0.32%                        north-west  worst  1.23%  mean  0.30%
     north-east  worst  1.52%  mean  0.41%                        north-east  worst  1.08%  mean  0.30%

.. image:: ir/c2_VSS_drop.png
   :width: 45%
.. image:: ir/c2_VDD_drop.png
   :width: 45%

The worst ``VDD`` pin is still the south-east burst macro's, now at 1.60%. Power by group on run c2 (same grouping as
above; cells with no power, such as fill and taps, not counted):

===============================  =======  ==========  ==============
Group                            Cells    Power (mW)  Leakage (mW)
===============================  =======  ==========  ==============
Register files (models)          6        31.49       0.773
Register files (3 mW added)      6        18.00       -
Logic                            100,887  30.40       0.090
Registers                        12,352   21.64       0.033
Clock tree                       2,446    17.16       0.011
Hold buffers                     5,393    1.10        0.004
===============================  =======  ==========  ==============

The total, 119.8 mW, is within 0.5% of run c1's; the grid change did not need a cut in the current.
