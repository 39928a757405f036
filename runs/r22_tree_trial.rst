The tree balanced again on global-route parasitics (trial on run c2)
====================================================================

Two attempts have missed the plan's clock figures so far: the balancing of ``flow/clock_balance.tcl`` on clock wires
estimated on M5 (run c1, ``runs/r12`` and ``runs/r13``), and the same balancing on clock wires estimated with the
routed layer mix, with ``flow/macro_clock.tcl`` feeding the register files (run c2, ``runs/r19``). Run c2 reads
52.5 ps of register skew at SS, 40.8 ps at FF and a latest macro 14.1 ps ahead of the flop mean at FF on its own
global route, and 67.8 ps, 49.4 ps and 20.0 ps once routed and extracted, against 30 ps and 40 ps planned.

This third attempt follows the two causes that ``runs/r19`` left: the balancing was done on placement estimates,
which part from the routed wires, and the burst macros take their clock over 151 and 168 um of wire from the register
tree's root through one ``BUFx4``. It is a trial by script (``flow/tree_trial.tcl``, ``make tree_trial``), not a
change of the flow: it reads run c2's ``5_1_grt.odb``, times the tree on the global route's own parasitics at SS and
FF without derates, edits the tree, legalises, routes the changed nets again by incremental global route and writes
a database that ``make skew_report`` then measures as it measures any global-routed database.

What the script does
--------------------

1. Leaf clusters. The flops of each leaf net are a cluster; each cluster whose mean arrival at SS lies more than 8 ps
   and half a buffer stage before the target, the 90th percentile of all flops' arrivals (357.8 ps), gets whole
   ``BUFx2`` stages ahead of its leaf buffer. Two rounds.
2. Repeaters. A macro clock tap that drives its macro's buffer over more than 60 um becomes a ``BUFx12f``, with a
   ``BUFx12f`` repeater every 60 um along the straight line to the macro's buffer.

Tool lines (``make tree_trial``, 3 threads, ``/var/cache`` trial folder)::

   Tree trial: before flops at SS min 325.0 p10 340.3 median 349.1 p90 357.8 max 377.5 ps over 12352
   Tree trial: target 357.8 ps at SS (percentile 0.90), window 8.0 ps
   Tree trial: round 0 delayed 228 leaf clusters by 228 buffers
   Tree trial: round 0 flops at SS min 334.5 p10 346.9 median 353.0 p90 362.9 max 377.5 ps over 12352
   Tree trial: round 1 delayed 36 leaf clusters by 36 buffers
   Tree trial: round 1 flops at SS min 339.3 p10 347.6 median 353.5 p90 362.9 max 377.5 ps over 12352
   Tree trial: macro_clock_tap_0 drives macro_clock_buffer_0/A over 151 um, 169.9 ps at FF; 2 repeaters
   Tree trial: macro_clock_tap_1 drives macro_clock_buffer_1/A over 168 um, 168.0 ps at FF; 2 repeaters
   Tree trial: macro_clock_tap_2 drives macro_clock_buffer_2/A over 75 um, 140.9 ps at FF; 1 repeaters
   Tree trial: 269 buffers added
   Tree trial: after flops at SS min 341.1 p10 348.0 median 354.2 p90 363.3 max 379.6 ps over 12352

``make skew_report`` on the trial's database (global-route parasitics)::

   SS flop skew 38.5 ps, latest macro clock pin 37.4 ps ahead of the flop mean
   FF flop skew 30.9 ps, latest macro clock pin 25.1 ps ahead of the flop mean
   FAIL: register skew at SS is 38.5 ps, over the limit of 30 ps
   FAIL: macro clock pins lead the flop mean at FF by 25.1 ps, under the 40 ps needed

Figures
-------

=====================================  ==============  ==============  ====================  =================
Run c2, global-route parasitics        Skew at SS      Skew at FF      Latest macro ahead    Insertion at SS
                                                                       at FF                 (latest flop)
=====================================  ==============  ==============  ====================  =================
As built (``5_1_grt.odb``, r19)        52.5 ps         40.8 ps         14.1 ps               377.5 ps
Trial, 269 buffers added               38.5 ps         30.9 ps         25.1 ps               379.6 ps
=====================================  ==============  ==============  ====================  =================

The second pass removed the early end (325.0 to 341.1 ps), but not the late end: the latest flops are the top-level
port registers (``cfg_word_data[*]``, ``cfg_tready``, ``rst_pin_n``, 377.0 to 377.5 ps) and the output block's
(``u_output``, up to 375.7 ps), which the port balancing of ``flow/clock_balance.tcl`` lifts towards the latest port
register. A pass cannot shorten a clock by adding buffers, so the late end sets the skew. With the repeaters the burst
macros' clock pins arrive at 191.5 and 195.9 ps at FF, against 203.7 and 201.6 ps as built (``make skew_report`` on
``5_1_grt.odb``), and the cluster pass raised the flop mean from 217.8 to 221.0 ps: together 25.1 ps of advance, against
14.1 ps. Two repeaters on 151 and 168 um saved only 6 to 12 ps, because the router's clock wires on M2 to M4 are
slow per micron either way; an earlier source, not a stronger drive, is what the burst macros lack.

A variant that moved every flop later than the target plus the window one level up the tree (from its leaf net onto
the net feeding its leaf buffer) made the late end worse (max 394.9 ps at SS): the 40 or so flops moved onto each upper
net loaded it and slowed every branch below it. It is left in the script behind ``TRIAL_LATE=1`` and is not used.

The trial routed
----------------

After the release run had finished, the trial database was detail-routed by the flow's own step (``make
do-5_2_route`` of the platform's flow, 12 threads, in a work folder of its own with the trial's database as
``5_1_grt.odb``): no router violation after 30 minutes, 38.4 GB at its peak. ``make skew_report`` then extracted the
routed wires and read::

   SS flop skew 49.2 ps, latest macro clock pin 30.2 ps ahead of the flop mean
   FF flop skew 33.0 ps, latest macro clock pin 19.9 ps ahead of the flop mean
   SS early flop  300.9 ps u_eq/g_group[2].u_group/term_re[0][45]$_DFF_P_/CLK
   SS late flop   350.1 ps cfg_word_data[10]$_DFF_P_/CLK
   FAIL: register skew at SS is 49.2 ps, over the limit of 30 ps
   FAIL: macro clock pins lead the flop mean at FF by 19.9 ps, under the 40 ps needed

=====================================  ==============  ==============  ====================  =================
Routed and extracted                   Skew at SS      Skew at FF      Latest macro ahead    Insertion at SS
                                                                       at FF                 (latest flop)
=====================================  ==============  ==============  ====================  =================
Run c2 as built (r19)                  67.8 ps         49.4 ps         20.0 ps               348.4 ps
Run c3, after the repair ECO (r23)     68.7 ps         46.3 ps         18.4 ps               349.0 ps
Trial, routed                          49.2 ps         33.0 ps         19.9 ps               350.1 ps
=====================================  ==============  ==============  ====================  =================

Routed, the second pass takes 18.6 ps off the register skew at SS: lane 0's early flops (280.3 ps in run c3) now
arrive at 300.9 ps or later, and the late end, the top-level port registers, stays at 350 ps. The repeaters gave the
burst macros nothing once routed (178.8 ps at FF against 175.9 ps in run c3): the global route's estimate of their
long wire did not hold. Hold and setup of the routed trial were not read, and no timing repair followed the pass.

Outcome
-------

Third attempt: register skew 67.8 to 49.2 ps at SS routed (52.5 to 38.5 ps at global route), and macro advance
unchanged at 19.9 ps routed (14.1 to 25.1 ps at global route); both still short of the plan (30 ps and 40 ps). The
figures stay in ``signoff/pending`` with run c3's routed reading. What limits them is the late end of the tree, the
port registers, which only a tree that clocks them earlier (their own branch from nearer the root, or port balancing
aimed at the register mean rather than at the latest port register) can move, and for the macros a source earlier
than the register tree's root. The pass is not built into the flow: a flow change needs a whole rebuild to GDS and a
sign-off to be judged, with its hold repair, and the release run of this session used the flow as it stands.
