Hand-off views of the Vt ECO database
=====================================

``make handoff HANDOFF_DB=build/flow_vt/results/asap7/scrx/base/6_final.odb HANDOFF_DIR=build/handoff_vt`` wrote the
views of run vt (commit ``d513f99``): GDS, LEF, Liberty at SS and at FF (each in a session of its own with only that
corner's libraries, from ``constraints/views.sdc``, which leaves the clock port undriven), the netlist with and
without supply pins, SPEF and the SDC of each mode. It then read the LEF with each Liberty model into an otherwise
empty top, as one instance with a port for each of its signal pins, and timed it with a propagated 1 GHz clock and
zero input and output delays::

   LEF: macro scrx 224.856 x 162.000 um, class BLOCK, 177 pins
   Top: 1 instance, 175 ports
   Liberty: scrx_ss.lib, cell scrx, area 17462.775391 um2, 175 of 175 LEF signal pins found
   PASS: scrx_ss.lib and scrx.lef read back as a macro
   PASS: scrx_ff.lib and scrx.lef read back as a macro

===========================================  ================  ================
Read back in the empty top                   SS model          FF model
===========================================  ================  ================
Clock to ``out_tvalid``                      449.6 ps          269.1 ps
Latest output, ``out_tlast``                 498.3 ps          288.8 ps
Worst input hold, ``scan_in[12]``            -232.4 ps         -158.1 ps
===========================================  ================  ================

The outputs' arcs include the block's tree, as the integration notes say. The input hold checks read the block's
own clock latency too, so a top that launches into the block at zero latency misses hold by about that latency: the
top must balance its tree to the block's mean register arrival (325.5 ps at SS and 203.1 ps at FF on run c1), from
which every port budget counts. The models are nominal, without OCV derates or port loads, and every arc through a
register file rests on its typical-only view.
