Verification
============

The RTL is checked against a bit-exact reference model, and the checks that the sign-off command does not make are
short scripts of the project's own. This page says what each one covers and what it leaves out.

Reference model and bench cases
-------------------------------

``model/scrx_model.py`` follows :doc:`specification` stage by stage, with the same rounding and saturation, and
predicts every output bit of every cycle, ``cfg_tready`` included. ``model/gen_cases.py`` writes the stimulus and the
expected outputs of each bench run into ``tests/cases/NAME/``, with an ``info.txt`` that lists the run's packets, hop
decisions and bursts. The cases are generated files: change the generator and run ``make cases``, never edit them.
CI regenerates them and fails if they differ from the committed ones. ``model/test_model.py`` checks the model's own
stages (rounding, sine table, half-band response, identity taps, a malformed packet).

The model runs each lane without clock gating on one global timeline. It can, because an activation always starts
with a fill burst whose data is 0, and the first real symbol after it uses only samples from after the activation.

Testbench
---------

``tb/scrx_tb.sv`` drives each case cycle by cycle and compares every output with the expectation. It also checks, on
its own reading of the specification, that outputs are 0 outside beats, that bursts have 32 beats with ``out_tlast``
on the last and constant tags, that beats fall only in the 32 to 159 cycles after a boundary, that fill data is 0,
that ``cfg_tready`` follows the reset rules, that no beat leaves after the edge that first samples ``rst_n`` low, and
it measures the burst interval. The tap and burst macro wrappers
assert in every run that no write meets a read of the same word.

================  =====================================================================================
Run               What it covers
================  =====================================================================================
workload          Four active channels with sustained capture; prints ``FIGURE burst_interval_cycles``
hop_midtraffic    Hops in traffic with an update in flight at the boundary, return to the old slot (R2),
                  and a slot taken over from another channel's converged taps (R6)
hop_handover      Two hops to one slot, a hop to a held slot, an idle request with a held slot in its
                  slot field, and a slot handed between channels with a write in flight (R1, R12, R13)
idle_active       Active to idle and back, tags and burst counts, a bank left idle then taken over, and
                  one channel running alone (R5, R7, R8)
reset_idle        Reset with every channel idle and a tap write in flight, and reset in traffic (R3)
reset_packet      Reset in mid-packet with a word taken on the reset edge, and a packet in the first
                  cycle after reset (R9)
malformed         Wrong type, early and missing ``cfg_tlast``, and gaps inside a good packet
capture_gaps      ``cap_tvalid`` low in about 30% of cycles
saturation        Full-scale capture through every saturating stage, step sizes 0 and 15, a retune
hop_timing        Packets at the decision cut, replacements before and after it, hop counts ahead and behind
================  =====================================================================================

Coverage and mutants
--------------------

``signoff run signoff/scrx.toml --only coverage,mutants`` reached 100% of lines (494) and branches (179) at commit
``86a6744``, the RTL freeze, and caught 29 of 30 mutants over all modules and 17 of 20 in control logic (16 of 20 at
``0a8392a``). Survivors got better tests: the decided slot register's load (``hop_timing`` now ends a replacement
packet between the cut and channel 2's decision, which that mutant fails) and, in an earlier draw, the equalizer's
clock enable (``idle_active`` now runs channel 2 alone). The survivors of the last draw are of three kinds, and no test
at the ports can catch them:

* The load enable of the error registers in equalizer groups 0 and 3, held at 1. The registers then also take the
  errors of rows that make no update, and those products are never written.
* The enable of one stage of the equalizer's update flag, held at 1. It only differs while the reset is asserted, when
  the stage before it is 0 anyway.
* Lane 1's clock gate fed with the inverted clock. In a zero-delay simulation the lane's registers then move half a
  cycle early and still pass the same values on. Sign-off's bench may not look inside the design (its design check
  fails on any ``dut.`` name in ``tb/scrx_tb.sv``), so this mutant survives sign-off's mutants.

``make clock_gates`` (``tests/clock_gates/``) catches the last of these. Its own bench plays the ``workload`` case in
Verilator and samples all twelve gate outputs (``lane_mix_clk`` and ``lane_filter_clk`` 0 to 3, ``eq_clk`` 0 to 3)
just before each rising edge of ``clk``. It fails if one of them is high while ``clk`` is low, if a gate gives fewer
than 1000 pulses, or if the gates of one unit, which share its enable, give different pulse counts. It then makes a
copy of the RTL under ``build/clock_gates/`` with lane 1's filter gate on the inverted clock, by a ``sed`` on the
``u_lane1_filter_gate`` instance, and fails unless the same check fails on that copy. At commit ``887b4ca`` the run
passed with 5301 pulses from each of the eight lane gates and 5382 from each of the equalizer's four over 5830 cycles.
On the inverted copy ``lane_filter_clk[1]`` was high in 5301 low phases. The same commit's sign-off mutants (29 of 30
and 17 of 20 caught) left the same four kinds of survivor, the inverted clock pin now on ``u_lane1_filter_gate``.

Four-state simulation
---------------------

``make xcheck`` (``tests/xcheck/``) simulates the RTL in Icarus with every register unknown at start, applies reset
with all channels idle, and plays the ``reset_idle`` case. It fails if any control output (``cfg_tready``, the
``out_*`` tags and ``out_tvalid``, ``scan_out``) is unknown or floating in any cycle after reset, and it also reports
unknown ``out_tdata``. Icarus cannot read one indexed part-select of the RTL, so the script lets Yosys elaborate the
RTL first and simulates that output.

Scan
----

``flow/scan_stitch.tcl`` orders the scan flops by placement into 16 chains whose lengths differ by at most one and
writes a chain report. ``make scan_sim`` writes the netlist of a stage's database and shifts a pattern through every
chain in Icarus, checking each chain's length and polarity against the report. ASAP7 scan flops give only QN, so a
chain with an odd number of flops inverts. The shift passes on the routed netlist of run t2 (16 chains of 771 and 772
flops).

Layout checks of the project's own
----------------------------------

``flow/check_floorplan.tcl`` holds a placed or routed database to the floorplan targets: utilization as the plan
defines it, the keep-out (blockages, no cell, and no M1 to M7 wire, via or pin inside), pin sides, macro places and
orientations, no signal shape above M7, and a scan input on every flop. Tcl has no iterator over a wire's shapes, so
the check decodes each wire segment by segment. It can't read the offsets of the router's small patches, so a patch
is taken as its point widened by 0.1 um. ``flow/report_skew.tcl`` gives register skew, insertion delay and the macros'
clock advance at SS and FF, by top-level instance and with each clock gate, on extracted parasitics once the database
is routed. Both were seen failing on bad inputs: the floorplan check on a keep-out widened to 40 um, and the skew
report on every run so far. The utilization band fails on both sides since run c1: the routed band of 51 to 57% was
seen failing on run c1's placed database (49.4%).

``make mode_report`` times ``func`` at SS and FF, one corner a session, and measures the insertion delay of the scan
enable's tree from the port, which fails above ``MODES_SCAN_EN_MAX_PS`` (6.9 ns: the 10 ns shift period less the 3.0
ns input budget, the setup uncertainty and 70 ps for the SE pins' setup and the clock skew; seen failing on run g1
with the limit set to 1,000 ps). It uses the flow's nominal RC, where sign-off takes maximum RC at SS and minimum RC
at FF, so it can differ from sign-off where wires dominate a path (run c1: hold into the burst macros' read-data
registers -26.2 ps here at SS, +31.6 ps in sign-off). It leaves ``shift`` to sign-off, which times it with ``scan_en``
free and its 3.0 ns budget, so that the tree, the clock gates' SE pins and the ``scan_out`` gates are timed at SS and
FF.

``flow/vt_recovery.tcl`` (``make vt_eco``) leaves XOR, XNOR and half-adder cells at their flavour, because with three
corners loaded their RVT views miss an arc that only the FF library has, so hold at FF could read better than it is.
``flow/eco.tcl`` (``make eco``) repairs a routed database. It reads the extracted parasitics once for each corner,
since one read leaves the fast corner's hold off, and its figures matched sign-off's on run t2 (-14.72 ps setup,
-2.37 ps hold).

What is not covered
-------------------

* The scan flops' ATPG coverage is not measured.
* The shift is simulated at zero delay. Shift timing rests on sign-off's ``shift`` mode.
* The Liberty models of the hand-off views carry no OCV derate. The LEF and both models are read back into an empty
  top by ``make handoff``, but no top-level router has used the LEF.
* ``make signoff`` ran in one piece from a clean checkout (run c3, ``runs/r23_c3_make_signoff.rst``); it reports one
  missed check, ``make skew_report``, on the plan's own clock figures. Run c2 before it stopped at its repair ECO
  stage, whose incremental route did not close (``runs/r21_c2_signoff.rst``).
* ``make skew_report`` timed routed databases on pin loads alone until run c2 showed it (``runs/r19_tree_balance.rst``);
  run c1's routed skew figures came from that fault.
* Three mutants of the control logic and one of the clock gates survive the bench (sign-off ``mutants``: 29 of 30 and
  17 of 20 caught, also at commit ``887b4ca``): an inverted clock pin of a lane gate, the equalizer's ``stage_update`` pipeline stuck at 1, and
  ``error_load`` stuck at 1 in two equalizer groups. The inverted clock pin survives because sign-off's bench may not
  look inside the design, and ``make clock_gates`` catches it. The other three change nothing at the ports, and no
  test was added for them.
* Everything that rests on the register-file macros is an estimate, because they have a typical view only.
