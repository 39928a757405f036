Trial Vt recovery on the global-routed database of run t2
=========================================================

``flow/vt_recovery.tcl`` (``make vt_trial``) was run on ``build/flow_t2/results/asap7/scrx/base/5_1_grt.odb`` to learn
whether 35% RVT is reachable before closure, writing only under ``build/vt_trial``. It loads the LVT, SLVT and RVT
libraries at SS, FF and TT, reads ``constraints/func.sdc`` with the tree built, and swaps the cells with the most setup
slack at SS to RVT in batches, checking setup at SS and hold at FF and SS after each batch.

Before any swap the session read:

=====================  ==========================
Figure                 5_1_grt.odb
=====================  ==========================
Flavour mix            SLVT 0.67%, LVT 99.33%, RVT 0% (125,244 cells)
SS setup WNS / TNS     -4.2 ps / -14.1 ps
Hold WNS at SS / FF    +15.3 ps / +10.0 ps
Leakage at TT          0.92 mW
=====================  ==========================

The trial did not answer the question. Every batch, even one of cells with 620 to 1,000 ps of setup slack and none on
a failing path, read -19.7 ps of setup at SS and -52.0 ps of hold at FF, with or without flops in it, and was undone.
The figures do not follow the cells that moved, so the fault is most likely in the script's own timing after a swap
(the touched nets' parasitics re-estimated from placement), not a limit of the design. No RVT cell was kept, so there
is no after-ECO figure, and the script's own pass or fail has not been shown failing on a bad input.

The trial also excluded the 19,802 XOR, XNOR and half-adder cells, because the kit's RVT fast-corner Liberty orders
their arcs differently from the slow one, and the 12,337 flops. That leaves 92,262 movable cells against 43,836 needed
for 35%.

What follows: swap one cell and back to see whether the slack returns, compare a failing endpoint's report before and
after a batch, and re-extract or re-estimate parasitics after each batch. The 35% target stays open.

The cause was found later (``r10_vt_trial_routed.rst``): a swap drops the estimated parasitics of the nets that it
touches, and the undo does not bring them back.
