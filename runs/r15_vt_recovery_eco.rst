Vt recovery ECO on run c1 (run vt)
==================================

``make vt_eco VT_FROM=build/flow_c1 VT_BUILD=build/flow_vt NUM_CORES=4`` ran ``flow/vt_recovery.tcl`` on a copy of run
c1's final database (commit ``d513f99``), then the flow's final report and GDS, and ``make mode_report``. The swap
reads run c1's own SPEF at SS, FF and TT, because the Vt twins share footprint and pins and no wire changes. It
leaves alone every cell with a pin on a clock net (14,483), the XOR, XNOR and half-adder cells (19,809, whose RVT
views lack the FF library's state-independent arc in a session of three corners) and any driver over 250 ps of slew.
It then moves cells by setup slack at SS, highest first, in batches of 8,000 that are kept only if setup at SS and
hold at SS and FF get no worse::

   84948 cells can move to RVT, 0 of 119256 are RVT, 41740 needed (433 s)
   Round 1: 8000 of 84850 eligible cells, slack unconstrained to 755.3 ps (448 s)
     kept 8000 cells, setup SS 15.88 ps, hold FF -9.26 ps, hold SS -2.73 ps, RVT now 8000 (485 s)
   ...
   Round 6: 1740 of 44857 eligible cells, slack 293.8 ps to 274.1 ps (706 s)
     kept 1740 cells, setup SS 15.81 ps, hold FF -5.31 ps, hold SS 9.18 ps, RVT now 41740 (732 s)
   Swapping stopped: target reached (732 s)

=====================================================  ======================  ======================
Figure (the script's session, three corners)           Before (run c1)         After (run vt)
=====================================================  ======================  ======================
SLVT, by count and by standard-cell area               0.51%, 0.52%            0.51%, 0.52%
LVT, by count and by area                              99.49%, 99.48%          64.49%, 77.47%
RVT, by count and by area                              0.00%, 0.00%            35.00%, 22.01%
Setup WNS at SS / TT / FF                              +15.75 / +263.7 /       +15.81 / +264.5 /
                                                       +311.8 ps               +311.8 ps
Hold WNS at SS / TT / FF                               -2.73 / -5.18 /         +9.18 / +1.68 /
                                                       -9.26 ps                -5.31 ps
Leakage at TT, whole block                             0.9080 mW               0.8828 mW
Leakage at TT, standard cells                          0.1346 mW               0.1094 mW
Leakage at TT, six register files (estimate)           0.7734 mW               0.7734 mW
=====================================================  ======================  ======================

The swap took the standard cells' leakage down by 19% at TT. The register files are 85% of the block's leakage
at TT, and that part rests on their typical-only view, which is read at every corner, so it is an estimate; the swap
does not touch them. RVT reaches 35% of the cells but 22% of their area, since the cells that move are the small
gates off the critical paths.

The script's session reads all three corners with one SPEF and the flow's nominal RC, so its hold figures differ from
sign-off's, which times each corner alone with maximum RC at SS and minimum RC at FF. Sign-off of both databases gives
the figures that count (``runs/r13_c1_closure.rst`` for run c1, and below for run vt).

Sign-off of run vt
------------------

``signoff run signoff/scrx_eco.toml -D start=flow_c1 -D run=flow_vt -j 4`` passed 26 checks and failed three, besides
its ``record`` item, which wanted a recorded row for ``scrx_eco``. A later run of its size, placement, slack and
exceptions checks with ``--record`` wrote those figures into ``runs/signoff.csv``; the other figures of ``scrx_eco``
are not recorded yet:

================================  =====================  =====================
Figure                            Run c1 (scrx)          Run vt (scrx_eco)
================================  =====================  =====================
Setup at SS                       +15.8 ps               +15.8 ps
Hold at FF, both modes            -4.3 ps                -0.3 ps
Hold at TT, both modes            -0.02 ps               met
Slew over 320 ps at FF            11 pins, 4.4 ps        10 pins, 2.7 ps
IR drop on VDD / VSS              3.30% / 4.38%          3.29% / 4.37%
Power on the workload at TT       119.2 mW               118.2 mW
``frozen``                        -                      24 of 24 items pass
``drc`` (79 of 391 windows)       pass                   pass
``gatesim``, ``rtl``, ``equiv``   pass                   pass
================================  =====================  =====================

``frozen`` confirms that the swap moved no cell, changed no wire, via or fill shape on M1 to M9 and left the clock
tree as it was. The slower RVT cells took 4 ps of the hold miss away, but the path that is left has one data cell, the
hold buffer ``hold16993``, which is already RVT, so no Vt swap can mend it.
