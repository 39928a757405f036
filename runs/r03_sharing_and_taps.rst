Half-band sharing, equalizer trim and the choice of EQ_TAPS
===========================================================

Commit ``8ba283c``. Counts from Yosys (``synth -booth``, ABC area script, ASAP7 LVT at SS), flattened, so they are
comparable with one another but not with the ORFS counts of ``r01`` and ``r02``.

The first RTL spent arithmetic that the decimated rates do not need. Stage 1 of each half-band delivers one output per
component every two cycles and stage 2 one every four, so one stage-1 unit now serves I and Q of a polarization on
alternate cycles and one stage-2 unit serves all four components. The equalizer groups lost their split multiplier
operands and their held copies of the tap rows: the old taps of an update now come from the channel's next read of the
same row, which still lands before the write.

==============================  ================  ================  ================  ================
Netlist                         EQ_TAPS 4 before  EQ_TAPS 4 after   EQ_TAPS 3 before  EQ_TAPS 3 after
==============================  ================  ================  ================  ================
``scrx``, flattened             116,484           85,307            100,295           73,280
Flops                           16,137            11,858            14,473            10,730
One equalizer group, half 0     15,295            10,563            15,295            10,563
One equalizer group, half 1     15,193            10,563            7,746             5,203
One lane                        about 13,800      about 11,000      about 13,500      about 10,700
==============================  ================  ================  ================  ================

Before the trim, the equalizer alone counted 51.4k, 68.4k, 68.3k and 81.9k cells at 3, 4, 5 and 6 taps (Yosys generic
gates). At 5 and 6 taps the taps are 10 bits wide, so the step into 5 costs little, but every size above 3 moves the
block further from the 52,000 placed cells of the specification. ``EQ_TAPS`` is therefore set to 3, which the plan
prefers anyway for the wider taps.

At 3 taps the block still synthesizes to about 73,000 cells, 40% above the target before scan, tree and repair. The
lanes are now the larger part (four of about 10,700 cells), and within them the shared half-bands' delay lines and the
two mixers. That miss stays open in ``signoff/pending`` with its figure from the placed design.
