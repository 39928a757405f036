Hold at the scan input and slew on one wide net, fixed in the flow
==================================================================

Run c1's sign-off missed two items by a few picoseconds, both left to the repair ECO until now: hold at FF by
-4.3 ps from ``scan_in[12]`` to ``u_eq/g_group[2].u_group/partial_re[26]`` (``SI``), and slew at FF by 4.4 ps on the
101 loads of ``u_eq/place12710`` (``BUFx10``). This record reads both in the flow and changes the flow so that the
closure run does not rest on the ECO for them.

Hold from scan_in[12]
---------------------

Sign-off at FF, ``shift`` (the same path in ``func``)::

   0.1878 v input external delay            (the ports' reference register, u_eq/g_group[0]...common_low[0][19])
   0.1955 v scan_in[12] (in)
   0.2149 v hold16993/Y (BUFx2_ASAP7_75t_L)
   0.2222 v u_eq/g_group[2].u_group/partial_re[26]$_DFF_P_/SI
   0.2137 ^ .../partial_re[26]$_DFF_P_/CLK   + 8 ps uncertainty + 4.8 ps hold = 0.2265 required
                                             -0.0043   slack (VIOLATED)

The port's budget counts from the clock arrival of the port register nearest the mean (187.8 ps at FF). The chain's
first flop is an equalizer flop whose branch arrives 25.9 ps later, so the path needs 38.7 ps and had 34.5. The same
path read at global route in the flow (``build/flow_c1/results/asap7/scrx/base/5_1_grt.odb``, global-route
parasitics, FF alone)::

   209.7756 v input external delay
    20.0061  229.7817 v scan_in[12] (in)
    27.4994  257.2811 v hold16993/Y (BUFx2_ASAP7_75t_L)
    10.3346  267.6157 v .../partial_re[26]$_DFF_P_/SI
            16.5472   slack (MET)

The estimate gave the 60 um port net 20 ps and the buffer 27.5 ps; extracted, they are 7.7 and 19.4 ps. The flow
met its 15 ps margin at global route, and the path lost 20.8 ps by sign-off (22.3 ps on the flow's own extraction,
-5.8 ps). Where the chain starts matters less than it seems: the 16 scan inputs stand together at x = 37 um on the
south edge, and the stitch gives each chain a vertical strip, so chain 12 starts 60 um east of its pin. The long link
adds delay, which helps hold; the miss comes from the first flop's late branch, which no stitch order fixes before the
tree exists. The stitch is left as it is.

Fix: ``constraints/flow.sdc`` asks 25 ps more hold of every path from an input port (a minimum input delay of
-25 ps against the same reference), in the flow only, so that repair leaves a 40 ps margin on these paths and the 15
ps margin elsewhere. Sign-off's constraints are unchanged.

Slew on one 101-load net
------------------------

Sign-off reads 324.4 ps at FF on the farthest loads against Liberty's 320 ps, and less at SS (312.4 ps) and TT
(310.4 ps). The flow's own extraction, timed with the fast corner alone, reads the same 324.35 ps (``report_slews``):
the fast libraries give the loads' input pins more capacitance (57.4 to 75.6 fF in all) than the slow ones, and the
wire is slow from end to end. The flow did not report it, because with ``SKIP_REPORT_METRICS`` its final stage writes
no slew report, and its last repair (at global route) saw 278.6 ps on global-route parasitics, 16% under the routed
figure and inside the limit, so nothing split the net.

Fix: ``constraints/flow.sdc`` sets a fanout limit of 32 for repair, and ``flow/config.mk`` a slew margin of 20%
(``SLEW_MARGIN``), which covers the 16% between global-route and routed slew on this net.

Results
-------

Run c2 (``make signoff`` from a clean checkout at commit ``3fc07ae``, 12 threads) was built with both changes. At
placement, repair split 407 nets over the fanout limit and mended 568 slew misses with 1,992 buffers in 625 nets;
after the tree it inserted 5,480 hold buffers (4,506 in run c1) and at global route 496 (369). How much of the rise
comes from the port margin and how much from the tree's changes (``runs/r19``) was not separated.

Sign-off of the routed database (``signoff run signoff/scrx.toml -D run=flow``, before any ECO) reads, in both modes:

==========================  ===================================  ===================================
Item                        Run c1                               Run c2
==========================  ===================================  ===================================
Hold at FF                  -4.3 ps (``scan_in[12]``)            +4.1 ps (``u_lane0/u_nco/phase[9]``
                                                                 to ``u_hop_ctrl/pending_word[89]/SI``)
Hold at TT / SS             -0.02 / +1.8 ps                      +7.3 / +15.2 ps
Setup at SS (``func``)      +15.8 ps                             +18.5 ps
Worst slew at FF            324.4 ps on 11 pins (limit 320)      184.9 ps (135 ps of slack)
==========================  ===================================  ===================================

The hold and slew rows of ``signoff/pending`` failed as stale (``nothing fails under the pending row``) and are
removed. Both misses are closed in the flow, and the repair ECO is no longer needed for them.
