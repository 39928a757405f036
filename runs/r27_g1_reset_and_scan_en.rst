Run g1: the reset mend and scan_en timed in shift, laid out and signed off
=========================================================================

Run g1 is ``make signoff`` (12 threads, ``SIGNOFF_CORES``) in a fresh clone of commit ``9e3fa0d`` with an empty
``build/``, on a machine of 15 cores and 47 GB, from 07:15 to 10:00. Against run f1 (``runs/r26``) it carries two
changes and no other:

* The east port registers (every ``out_*``) are cleared by ``rst || !rst_n``, so no beat leaves after the edge that
  first samples ``rst_n`` low; before, they were cleared by the block reset, one register behind the pin register,
  and the next two beats of a cut burst left at ``x + 1`` and ``x + 2``. The reference model ends an epoch's beats on
  that edge and compares from the next cycle, and the bench cases were generated again.
* ``constraints/shift.sdc`` no longer holds ``scan_en`` at 1, so sign-off times its tree in the shift mode with the
  scan ports' 3.0 ns input budget; the flow cuts only setup from ``scan_en`` (``constraints/flow.sdc``) and repairs
  its hold with the inputs' 25 ps margin.

The bench before the mend
-------------------------

With the locked bench (``RESET_TAIL = 0``) and the RTL, model and cases of commit ``0a4e473``, ``signoff run --only
bench`` failed as expected (``runs/excerpts/g1_bench_before_mend.txt``)::

   FAIL  bench        11 of 13 items passed, 12 s
   VIOLATION cycle 3715: beat more than 0 cycles after rst_n is sampled low
   VIOLATION cycle 3716: beat more than 0 cycles after rst_n is sampled low

``reset_idle`` showed 2 such beats and ``reset_packet`` 4 (two at each of its resets), at ``x + 1`` and ``x + 2``. On
``9e3fa0d`` the bench passes 13 of 13, coverage 100% of lines and branches, mutants 29 of 30 and 17 of 20 (the same
four survivors as before, listed in the verification notes).

Stages
------

``build/signoff_run/times.txt`` (``runs/excerpts/g1_make_signoff.txt``)::

   PASS  flow                     4908 s
   PASS  eco                      2798 s
   PASS  vt_eco                    933 s
   FAIL  signoff_scrx_eco          561 s
   FAIL  signoff_scrx             1792 s
   PASS  floorplan                  49 s
   PASS  vt_closed                   9 s
   PASS  vt_eco_shares               7 s
   FAIL  skew                      157 s
   PASS  scan_shift                 82 s
   PASS  scan_shift_eco             74 s
   PASS  latency                     6 s
   PASS  clock_gates                14 s
   PASS  four_state_reset           43 s
   make signoff: 4 stage(s) or check(s) missed

The two sign-off stages failed because the machine ran out of memory. When the repair ECO ended, a second
``signoff run --record`` of ``scrx`` on the same databases was started beside ``make signoff``'s own, in a second clone
of the same commit, together with ``make mode_report``: three sign-off sessions and a timing session at once. The
kernel killed one of ``signoff_scrx``'s routing tiles (``error rules: openroad exited with -9``) and the Python
process of ``signoff_scrx_eco``, whose log ends after ``corners``. ``signoff_scrx`` also failed ``record``, as
expected, since the change adds timed endpoints::

   fail exceptions: 1, recorded as 2 (within 0.02)
   fail timed_endpoints: 63132, recorded as 50738 (within 1.01e+03)

The case analysis removed from ``shift.sdc`` is the exception that went, and the shift mode now times the capture
paths and the scan enable too. Two sign-off sessions side by side, as ``make signoff`` runs them, fit in the memory;
three do not.

Sign-off
--------

``signoff run --record`` on the same databases, from the second clone, each on 4 workers
(``runs/excerpts/g1_signoff.txt``, ``runs/excerpts/vt-g1_signoff.txt``)::

   SIGNOFF PASS scrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scrx_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` now holds their figures. ``lock`` is not applicable in a clone, which has no locked set beside
it; ``signoff lock`` in the working tree reads LOCK PASS.

Slack (sign-off, ``runs/excerpts/g1_slack.txt``):

=============================  ================================  ================================
Item                           g1                                vt-g1
=============================  ================================  ================================
setup, func, SS                +8.5 ps (into ``u_eq`` group 1)   +8.3 ps
hold, func, FF                 +1.5 ps (``scan_in`` path)        +1.5 ps
hold, func, SS / TT            +10.7 / +5.8 ps                   +10.6 / +5.7 ps
setup, func, TT / FF           +127.5 / +192.9 ps, both          -
                               ``rst_n`` to ``out_tdata[20]``
setup, shift, SS               +3.48 ns, ``scan_en`` to          +2.23 ns, the same path
                               ``u_output/out_tdata[54]/SE``
output setup, shift, SS        +3.56 ns, ``scan_en`` to          +3.44 ns
                               ``scan_out[1]``
setup, shift, FF               +5.09 ns, ``scan_en``             +4.76 ns
=============================  ================================  ================================

The new path from ``rst_n`` (north, 550 ps outside) to the east port registers is the worst setup path at TT and FF
and meets with 127 ps at TT; at SS the worst path is inside the equalizer. The scan enable's tree is now the worst
setup path of the shift mode at every corner, with at least 2.2 ns of its 7.0 ns left.

Other figures of g1 (vt-g1 where it differs): power 118.4 mW on the workload at TT (117.4), clock network 14.56 mW
(sign-off's clock power), static drop 1.60% on VDD and 1.24% on VSS, port registers within 17.6 ps of the mean at SS,
clock-pin slew 29.8 ps at TT, sign-off clock skew 30.8 ps, mean clock arrival 361.3 / 275.6 / 227.0 ps at SS / TT /
FF, 113,371 synthesized and 121,906 placed cells, 464,138 um of wire, no router or DRC violation.

Flow and ECOs
-------------

The flow: 5,179 hold buffers after the tree (f1 5,060), global route with no overflow at +10 ps of setup, detailed
route in 34 minutes at a 38.7 GB peak with no violation; the routed database read +13.7 ps setup and +6.1 ps hold on
its extracted parasitics. The repair ECO's clock trim set the common target at 372.6 ps at SS (f1 333.1), since the
latest tree without a delay chain, ``u_eq_gate3``'s, came out at 368.8 ps mean, and added 38 delay buffers; repair
resized 22 cells for three setup endpoints, and the full route took 2,229 s with no violation (+8.5 / +1.5 ps). The
Vt ECO reached 35.00% RVT with 0.79% SLVT; leakage at TT went from 0.9135 to 0.8862 mW (register files 0.7734 mW,
typical-only view, an estimate).

Own checks
----------

``make check_floorplan``: utilization 52.5% (the plan's definition, 126,109 cells with taps), keep-out clean, lanes
99.5 to 99.8% inside their bands. ``make scan_sim`` passes on both databases, as do ``make latency``,
``make clock_gates`` and ``make xcheck``. ``make skew_report`` fails on both plan figures (``runs/excerpts/g1_skew.txt``)::

   FIGURE register_skew_ss_ps 30.0
   FIGURE insertion_mean_ss_ps 370.4
   FIGURE macro_lead_ss_ps 85.9
   FIGURE register_skew_ff_ps 27.2
   FIGURE macro_advance_ff_ps 26.2
   FAIL: register skew at SS is 30.0 ps, over the limit of 30 ps
   FAIL: macro clock pins lead the flop mean at FF by 26.2 ps, under the 40 ps needed

Register skew, met in f1 at 28.5 ps, is now 30.0 ps (356.6 to 386.7 ps), over the plan's 30 ps by a fraction of a
picosecond; the later common target left the tap macros 86 to 121 ps ahead at SS and 26.2 to 58.5 ps at FF
(``u_tap_ram3`` the latest), and the mean flop arrives at 370.4 ps against 332.1 ps in f1 and 311.5 ps in c3.

``make mode_report`` (``runs/excerpts/g1_modes.txt``): the scan enable's tree reaches 12,410 pins, the latest the SE
of ``u_output/out_tdata[52]``, in 3,380 ps at SS and 1,815 ps at FF on g1, and in 4,630 ps and 2,154 ps on vt-g1,
against the report's limit of 6,900 ps; with ``MODES_SCAN_EN_MAX_PS=1000`` it fails as it should::

   FAIL: the scan enable's tree takes 3379.9 ps at SS, more than 1000.0

The Vt ECO slows the tree by 1.25 ns at SS: it judges slack in ``func``, where ``scan_en`` is held at 0, so it sees no
path through the tree and moves its buffers to RVT. Sign-off's shift mode still leaves 2.23 ns.

Hand-off
--------

``make handoff HANDOFF_DB=build/flow_vt/results/asap7/scrx/base/6_final.odb`` in the second clone built the views of
run vt-g1 in about 5 minutes and read them back::

   PASS: every view written
   PASS: scrx_ss.lib and scrx.lef read back as a macro
   PASS: scrx_ff.lib and scrx.lef read back as a macro

The read-back's sample hold path at FF shows the model's hold requirement at ``cap_tvalid``, 130.77 ps after the edge
at the ``clk`` pin, which is 96 ps before the mean arrival at the registers (227.0 ps at FF) and so within the 0 ps
hold budget that counts from that mean; the empty top gives the input no delay, so the sample path reads it as a
miss. It shows the model, and is no check of the block.

Pictures: ``runs/g1_vt_routed.png`` (the Vt ECO's routed database, without supply wiring), ``runs/g1_units.png``
(``make unit_image`` on the repaired database) and ``runs/g1_tree.png`` (``make tree_image``).
