Design review
=============

The architecture plan was reviewed before any design work. The review worked concrete cases through the plan (area and
pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's
own hazards) and kept only the faults that it could show with a failing case. R12 and R13 come from a second review of
the plan, and R14 to R17 from a review of the designed clock structure. Every fix below is in the plan and in
:doc:`specification`.

Bench runs are runs of the top-level testbench, named by their ``test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Channels 0 and 1 both hold slot 2. Channel 0 reads a tap word of the slot 6 cycles after channel 1 and before
       channel 1's update of that word is written, then writes back the old taps plus its own change, so channel 1's
       update is lost. Five of the six channel pairs lose updates, and a write can meet a read of the same word.
     - High
     - A slot is held by at most one channel. Pending hops are decided in channel order at the boundary, and a hop to
       a slot that another channel holds is discarded.
     - Bench run ``hop_handover``
   * - R2
     - The last update before a hop is written after the boundary, when the bank pointer has already moved. It either
       overwrites the saved taps of the new slot or is lost.
     - High
     - Every update carries its bank address and valid flag from its read to its write, and completes into the old
       bank.
     - Bench run ``hop_midtraffic``
   * - R3
     - Reset while every channel is idle. The closed clock gates keep the lane and equalizer flops from being reset,
       and a frozen tap write lands later over the freshly written identity taps.
     - High
     - Every clock gate is held open while reset is asserted.
     - Bench run ``reset_idle``
   * - R4
     - An outline sized to 54% from synthesis ends at 63 to 71% when routed, after scan flops (25% larger), the clock
       tree and repair (8 to 24%) are added.
     - High
     - The first outline is about 165 x 118 um. Utilization is counted on the routed design, and the outline is
       resized from a placed and repaired run with scan and the tree, then fixed at RTL freeze.
     - Floorplan check in CI (``flow/check_floorplan.tcl``), and the same check on the routed databases: run t2,
       62.7% routed against 58.5% placed (``runs/r08_t2_routed.rst``); run c1 on the fixed outline, 52.0% routed
       against 49.4% placed (``runs/r13_c1_closure.rst``)
   * - R5
     - Bursts are read out after the boundary, but their tags came from the live channel state. A valid slot 5 burst
       read after a hop left with slot 1 and the fill flag. A newly active channel could send a stale buffer, and the
       last word of a burst could go to the wrong RAM.
     - Medium
     - The buffer follows each symbol's own burst index. A descriptor (written, slot, fill) is stored per buffer and
       channel and read out with the data.
     - Bench run ``idle_active``
   * - R6
     - The equalizer window of channels 0 and 1 ended on sample 2n and that of channels 2 and 3 on 2n+1. Taps saved
       by one channel were one T/2 tap off for another.
     - Medium
     - Every channel's window is loaded at the same frame phase and ends on the same sample index.
     - Bench run ``hop_midtraffic``
   * - R7
     - An idle channel kept adapting. Its schedule slot read a frozen delay line and wrote an update every fourth
       symbol, so the saved taps of its bank drifted.
     - Medium
     - The update is cleared at the read for an idle channel and during a fill burst.
     - Bench run ``idle_active``
   * - R8
     - A lane enable raised at the boundary edge reaches the lane one edge late through the clock gate's latch, so the
       oscillator misses its phase clear.
     - Medium
     - The enable rises one cycle before an activation boundary and falls one cycle after a deactivation boundary.
     - Bench run ``idle_active``
   * - R9
     - ``cfg_tready`` is high on the edge at which ``rst_n`` falls, so a word is accepted on the reset edge. Gating
       ``cfg_tready`` with the raw reset needs 1130 ps in a 1000 ps period.
     - Medium
     - ``rst_n`` clears the ``cfg_tready`` and ``out_*`` port registers on the edge that first samples it low, and
       the rest of the block resets one cycle later from a register at the pin. A packet in progress at reset is lost
       whole, and no beat leaves during reset.
     - Bench run ``reset_packet``
   * - R10
     - A macro clock 60 ps early at SS is only about 35 ps early at FF, while the macro input hold (50 ps, typical
       view only) stays. Hold at FF came out near -6 ps.
     - Medium
     - The advance is set at FF, at least 40 ps there. Hold buffers stay budgeted in the pin channels, and hold is
       judged at FF.
     - Sign-off hold at FF in both modes (``runs/r08_t2_routed.rst``) and ``flow/report_skew.tcl``, which fails on
       the routed run t2 (macros 5.5 ps ahead of the flop mean at FF) and shows the tap macros 48 to 69 ps ahead of
       their flops in tree trial t3 (``runs/r09_t3_tree.rst``). On run c2 the latest macro leads the flop mean by
       20.0 ps at FF after routing, and on run c3 by 18.4 ps, short of the 40 ps; sign-off's hold at FF is met by
       3.3 ps in both modes on run c3 (``runs/r19_tree_balance.rst``, ``runs/r22_tree_trial.rst``,
       ``runs/r23_c3_make_signoff.rst``). Run c1's routed figure (37.4 ps) was read without
       wire parasitics and is not a measure
   * - R11
     - The 50 ps freeze gate was read with ideal clocks, without 30 ps of skew and the clock-path derate. A path that
       passed the gate could fail by about 105 ps after the tree.
     - Low
     - 30 ps of extra setup uncertainty is applied until the tree is built.
     - Placement-stage timing report in ``runs/r05_t2_placement.rst`` (WNS -46.7 ps with the extra 30 ps)
   * - R12
     - An idle request names a slot in a field that it does not use. When that slot is held by another channel, the
       idle hop is discarded as a collision, and the channel stays active on its slot.
     - Medium
     - An idle hop ignores its slot field, is never discarded, and releases the channel's slot.
     - Bench run ``hop_handover``
   * - R13
     - The delay from a row read to its tap write was even or left open. When a slot passes from one channel to
       another at a boundary, the last write of the old channel can land in the cycle in which the new channel reads
       the same word.
     - Medium
     - The write reaches the macros exactly 15 cycles after its row read. That delay is odd, so the write always
       falls in a cycle that reads the other row.
     - The tap RAM wrapper's assertion in every bench run, and bench run ``hop_handover``
   * - R14
     - One clock gate per gated unit cannot drive a region-local tree. A lane needs about 3,280 um2 at 54%, one and a
       half regions of 55 x 39.4 um, so its gate at one tap reaches 80 um while a region's tree reaches 47 um, and it
       carries 1,692 flops against 772 for an average region. The equalizer's 4,412 flops sit at two macro columns
       74 um apart under one gate. Nine tenths of the flops hang from trees that span several regions, which then set
       the common target and force delay everywhere else.
     - High
     - One clock-gate wrapper per region that a gated unit covers, all on the unit's one enable: two per lane and one
       per equalizer multiply group, each at its region's tap. Only the gate instances change in the RTL.
     - ``make skew_report`` by gate and by region at global route (``runs/r24_designed_tree.rst``) and routed in run
       f1 (``runs/r26_f1_make_signoff.rst``: the twelve gates' means within 322.9 to 337.0 ps at SS, register skew
       28.5 ps); the bench, ``make clock_gates`` on all twelve gates, and sign-off's ``equiv`` and ``rtl``
   * - R15
     - One buffer level above the local trees gives the macros too little lead: a level is 24 ps at SS and 14 ps at
       FF, less than the 18.4 ps that run c3's tree gives, against 40 ps at FF planned and a 55 ps derated input hold.
     - High
     - The macro's clock leaves its tap or gate ahead of the register tree, at least 70 ps before the registers'
       target at SS, set as a delay, and a macro and its pin registers share one tap.
     - ``make skew_report`` macro lead at SS and FF, routed in run f1: 66.5 ps at SS but 23.4 ps at FF, short of the
       40 ps planned (``signoff/pending``); sign-off's hold at FF in both modes passes (+2.9 ps)
   * - R16
     - The south-west tap of a 4 x 4 grid lands at (27.6, 19.7) um, inside the keep-out. Lane 3's band beside the
       keep-out would sit at 69 to 77%, and the four lanes need 13,130 um2 at 54% where x 0 to 88 less the keep-out
       has 12,976 um2.
     - Medium
     - Taps stand where their regions need them and never in the keep-out, and the lane bands are sized from the
       synthesized lane area, reaching at least x = 90 um.
     - ``make check_floorplan`` (keep-out, lane bands and the share of each lane's cells inside its band) and the
       placement picture by unit (``make unit_image``)
   * - R17
     - The trunk's split lines and root could fall in a macro's pin channel (the west column's pin edge is near
       x = 104 um, the root near x = 110 um), so the registers at a macro's pins would share only the root with the
       macro's clock, which undoes the lead.
     - Medium
     - No region boundary runs through a pin channel, and a macro and its pin registers are fed from one tap.
     - ``make skew_report`` by macro against the registers at its pins, routed in run f1: every macro leads its pin
       registers, by 67.0 to 113.7 ps at SS and 20.7 to 56.4 ps at FF

At 5 or 6 taps per filter the taps are 10 bits wide, so the smallest change that an update can make is 1/256 of the
unit tap instead of 1/16384. The small step sizes that a converged equalizer needs then round every update to zero.
This is not a failing case of the function, so nothing was changed for it. The size is set to 3 or 4 taps.
