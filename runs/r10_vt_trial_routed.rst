Trial Vt recovery on the routed database of run t2
===================================================

``make vt_trial`` ran ``flow/vt_recovery.tcl`` on run t2's ``6_final.odb`` with parasitics extracted from the
routed wires, on two threads, writing only under ``build/vt_trial2``::

   make vt_trial FLOW_BUILD=build/vt_trial2 NUM_CORES=2 VT_DB=build/flow_t2/results/asap7/scrx/base/6_final.odb \
       VT_OUTPUT=build/vt_trial2/final/scrx_vt.odb VT_LOG=vt_final

The fault of ``r07_vt_trial.rst`` was found. A swap, by ``swapMaster`` or by ``replace_cell``, drops the estimated
parasitics of every net that it touches, and undoing it does not restore them. A batch of 8,000 cells left 8,280
drivers without parasitics, which read as -19.7 ps of setup and -52.0 ps of hold whatever was swapped. The script now
swaps with ``replace_cell``, estimates the whole design again before each check of an estimated database (extracted
parasitics survive a swap), leaves every cell on a clock net alone (13,843 with the tree's dummy loads), and splits
a failing batch in halves down to 250 cells. The final figures are timed again from scratch and equal the last
figures of the loop.

XOR, XNOR and half-adder cells are still excluded. With the three corners loaded, their RVT views are timed at FF
without an arc that only the FF library has, one that is faster for one input edge (XOR2x1, A falling to Y falling:
11.4 ps against 21.8 ps), so hold at FF could read better than it is.

=====================  ==============================  ==============================
6_final.odb            Before                          After
=====================  ==============================  ==============================
SLVT / LVT / RVT       0.67% / 99.33% / 0%             0.67% / 64.33% / 35.00%
Setup WNS / TNS, SS    -14.72 / -26.27 ps              -14.23 / -21.53 ps
Hold WNS at SS / FF    +16.24 / -1.47 ps               +21.04 / +4.22 ps
Leakage at TT          0.920 mW                        0.888 mW
=====================  ==============================  ==============================

::

   FIGURE rvt_pct 35.00
   PASS: RVT 35.00% (target 35%), SLVT 0.67% (limit 25%), setup SS -14.23 ps, hold FF 4.22 ps, hold SS 21.04 ps

The routed database already misses setup at SS by 14.7 ps and hold at FF by 1.5 ps (sign-off reads -14.7 and -2.4),
so a batch was kept only if it made neither worse. The 35% target is reachable: 91,599 cells could move and 43,836
did. Most of the leakage (0.77 mW) is the six register files, whose typical-only view makes it an estimate. The
trial did not time the ``shift`` mode and was not signed off. The script fails on a bad input: ``VT_TARGET_RVT=101``
and a missing database both end in a FAIL line and a non-zero exit.
