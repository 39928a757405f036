First synthesis of the full RTL
===============================

Commit ``a47b123`` (``EQ_TAPS`` 4), flow settings of commit ``b9a65e5``: hierarchical ORFS synthesis with
``ADDER_MAP_FILE`` empty, ``-noabc`` and the platform's Kogge-Stone carry map, LVT only. Run in
``build/flow`` with ``make floorplan``.

The netlist held 167,816 cells and 22,218 um2 of area, macros included, with 16,461 flops. That is 3.2 times the
specification's 52,000 placed cells before scan, tree and repair add their share. The floorplan at the planned
165 x 118 um outline stopped in the macro step::

   [INFO IFP-0104] Effective utilization:                1.143
   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

============================  ========  ===========
Unit                          Cells     Share
============================  ========  ===========
Equalizer groups (4)          81,143    48%
Half-band decimators (32)     46,272    28%
Mixers (8)                    23,726    14%
Everything else               16,675    10%
============================  ========  ===========

The cause is twofold. The mapping builds every full adder from about five simple gates and every carry chain as a
Kogge-Stone tree, and the RTL spends arithmetic that its rates do not need: eight half-band units per lane where
the decimated rates need three, and operand splits and holding registers in the equalizer.

What followed: mapping experiments on the same RTL (``r02_synthesis_mapping.rst``), then sharing of the half-band
arithmetic and a trim of the equalizer in the RTL. Nothing after synthesis was run here, so there is no timing figure.
