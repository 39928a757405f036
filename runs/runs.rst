Runs
====

Each row is one run of the flow, in ``build/`` under the run's name, with the commit of its RTL and scripts. Timing is
at SS (setup) and FF (hold) in the ``func`` mode, from the flow's own reports. A dash means the stage was not reached or the figure was not
measured. The DRC column is the router's own count at the end of detailed routing. Sign-off figures are in the run
records.

=======  =======  =================  ================  =========  ========  ========  ======  ==================
Run      Commit   Stage reached      WNS / TNS (ps)    Hold (ps)  Overflow  DRC       Cells   Area (um2)
=======  =======  =================  ================  =========  ========  ========  ======  ==================
r01      a47b123  floorplan (fails)  -                 -          -         -         167.8k  22,218 (synthesis)
r02 E2   a47b123  synthesis          -                 -          -         -         125.6k  16,300 (synthesis)
r02 E3   a47b123  synthesis          -                 -          -         -         121.0k  16,300 (synthesis)
r02 E4   a47b123  synthesis          -                 -          -         -         115.2k  15,600 (synthesis)
t1       0a8392a  placement          -151.3 / -22,586  -19.5      3.43%     -         101.4k  14,235 (53%)
t2       0a8392a  placement          -46.7 / -951      -19.6      3.22%     -         116.0k  17,068 (58.5%)
t2       0a8392a  global route       +0.032 / 0        +10.0      0         -         -       -
t2       0a8392a  routed, sign-off   -14.7 / -26.3     -2.4       0         0         125.2k  16,666 (62.7%)
t3       fc939cb  tree (trial)       +0.111 / 0        +10.0      -         -         -       -
t3       fc939cb  global route       +0.071 / 0        +10.0      0         -         -       -
t4       86a6744  synthesis          -                 -          -         -         113.4k  15,739 (synthesis)
t2e      d9d4efd  ECO (stopped)      -14.7 / -26.3     -2.4       -         >1.0M     -       -
t2h      d141fbb  ECO trial (stop)   -14.7 / -26.3     -2.4       -         0 at 20%  -       -
c1       d141fbb  placement          -41.1 / -         -          -         -         112.0k  16,719 (49.4%)
c1       d141fbb  tree               +0.222 / 0        +15.0      -         -         -       -
c1       d141fbb  global route       +0.017 / 0        +15.0      0         -         119.3k  -
c1       d141fbb  routed, sign-off   +15.8 / 0         -4.3       0         0         123.5k  16,117 (52.0%)
c1 ECO   d513f99  ECO (stopped)      +15.8 / 0         -4.3       -         0.97M     -       -
c2       3fc07ae  tree               +0.074 / 0        +15.0      -         -         120.3k  -
c2       3fc07ae  global route       -0.700 / -        +15.0      0         -         121.1k  -
c2       3fc07ae  routed, sign-off   +18.5 / 0         +4.1       0         0         125.3k  16,240 (52.4%)
c2 ECO   3fc07ae  ECO (stopped)      +18.5 / 0         +4.1       -         62        -       -
c2 ECOf  67b3141  ECO, full route    +17.0 / 0         +3.3       -         0         -       -
vt2      3fc07ae  Vt ECO, sign-off   +18.8 / 0         +10.1      0         0         125.3k  16,240 (52.4%)
c2t      7d1f4a5  tree trial routed  -                 -          -         -         0         -       -
c3       9da009b  routed             +18.5 / 0         +4.1       0         0         125.3k  16,240 (52.4%)
c3 ECO   9da009b  ECO, sign-off      +17.0 / 0         +3.3       0         0         125.3k  16,240 (52.4%)
vt3      9da009b  Vt ECO, sign-off   +17.3 / 0         +9.4       0         0         125.3k  16,240 (52.4%)
d2       (wt)     global route       -                 +15.0      0         -         -       -
d5       3ed4241  placement          -                 -          -         -         112.3k  15,280 (49.5%)
d5       3ed4241  global route       0.000 / 0         +15.0      0         -         -       -
e1       c449469  global route       0.000 / 0         +15.0      0         -         -       -
e1       c449469  route (stopped)    -                 -          -         9 at 57   -       -
f1       96e59f6  global route       +0.075 / 0        +15.0      0         -         121.2k  -
f1       96e59f6  routed             +9.5 / 0          -6.1       0         0         125.4k  -
f1 ECO   96e59f6  ECO, sign-off      +15.0 / 0         +2.9       0         0         125.5k  16,192 (52.2%)
vt-f1    96e59f6  Vt ECO, sign-off   +15.2 / 0         +5.4       0         0         125.5k  16,192 (52.2%)
g1       9e3fa0d  global route       +10 / 0           +15.0      0         -         -       -
g1       9e3fa0d  routed             +13.7 / 0         +6.1       0         0         -       -
g1 ECO   9e3fa0d  ECO, sign-off      +8.5 / 0          +1.5       0         0         126.1k  16,276 (52.5%)
vt-g1    9e3fa0d  Vt ECO, sign-off   +8.3 / 0          +1.5       0         0         126.1k  16,276 (52.5%)
=======  =======  =================  ================  =========  ========  ========  ======  ==================

Records of the runs that decided something:

* ``r01_first_synthesis.rst``: the full RTL is three times the planned size.
* ``r02_synthesis_mapping.rst``: how much of that is the mapping.
* ``r03_sharing_and_taps.rst``: half-band sharing, equalizer trim, and ``EQ_TAPS`` set to 3.
* ``r04_t1_placement.rst``: the first placement at 1.0 GHz, and the ripple carry chains that the adder map gives.
* ``r05_t2_placement.rst``: Kogge-Stone carries bring placed timing within 50 ps of the period.
* ``r06_t2_tree_and_global_route.rst``: timing met after the tree and global route, and a tree that misses the skew plan.
* ``r07_vt_trial.rst``: a first Vt recovery trial, which failed on its own timing after a swap.
* ``r08_t2_routed.rst``: detailed route, GDS and the first whole sign-off of run t2, and the outline for 54%.
* ``r09_t3_tree.rst``: the register files hung on the register tree, which halves the hold buffers.
* ``r10_vt_trial_routed.rst``: 35% RVT reached on the routed database with timing no worse.
* ``r11_t2e_eco.rst``: the ECO on run t2's routed database, stopped in its detailed route.
* ``r12_balance_and_eco_trials.rst``: the tree balancing tried on trial t3, and the rebuilt ECO stage on a small patch.
* ``r13_c1_closure.rst``: the closure run on the fixed outline, its timing sign-off and the repair ECO on it.
* ``r14_ci_time.rst``: where the CI time goes, and the cut in its global placement.
* ``r15_vt_recovery_eco.rst``: the Vt recovery ECO on run c1.
* ``r16_handoff_views.rst``: the hand-off views and their read-back.
* ``r17_eco_route.rst``: why the repair ECO's detailed route read a million violations, and the route on run c2.
* ``r18_hold_and_slew.rst``: the hold and slew misses of run c1, closed in the flow in run c2.
* ``r19_tree_balance.rst``: the clock-wire estimate, a fault in the skew measurement, and run c2's tree.
* ``r20_ir_drop.rst``: where run c1's drop built up, the grid and bumps that cure it, and run c2's drop.
* ``r21_c2_signoff.rst``: run c2, ``make signoff`` from a clean checkout, and the sign-off of both levels.
* ``r22_tree_trial.rst``: a second balancing pass on global-route parasitics and repeaters on the macro taps, tried on run c2.
* ``r23_c3_make_signoff.rst``: run c3, ``make signoff`` in one piece from a clean checkout, both levels signed off.
* ``r24_designed_tree.rst``: lane bands, region gates and the designed clock structure, runs d1 to d5 (``(wt)``: a run
  of the working tree between commits ``887b4ca`` and ``d6ae2d1``).
* ``r25_e1_release_run.rst``: run e1, ``make signoff`` of the designed structure, stopped in a detailed route that the
  trunk's doubled width kept from converging, and the trunk rule that replaces it.
* ``r26_f1_make_signoff.rst``: run f1, ``make signoff`` of the designed structure in one piece: routed clean, both
  levels signed off once their figures were recorded, register skew 28.5 ps at SS; the macros' lead at FF and the
  insertion delay miss.
* ``r27_g1_reset_and_scan_en.rst``: run g1, the east port registers cleared by the reset pin and ``scan_en`` timed in
  shift, laid out by ``make signoff`` and signed off on both levels with ``--record``; hand-off views of run vt-g1.
