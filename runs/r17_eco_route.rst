The repair ECO's detailed route
===============================

Three rounds of ``flow/eco.tcl`` (t2e, t2h and c1 in ``runs/r11`` to ``r13``) legalized their patches and then read
close to a million violations a fifth of the way through the detailed router's first iteration. This record finds the
cause with a control round, fixes it, and shows the stage on run c1's own patch.

Control: an empty edit
----------------------

``make eco ECO_FROM=build/flow_c1 ECO_BUILD=build/flow_eco_ctl ECO_EDIT=flow/eco_empty.tcl`` (flow of this record
before the fix, 12 threads) adds, moves and resizes nothing and destroys no wire::

   ECO: 0 cells added, 0 removed, 0 resized, 0 moved; 0 nets to reroute
   ECO: 118973 signal nets keep their wires, 73 have none
   [INFO DRT-0157] Number of guides:     957523
   [INFO DRT-0184] Done with 452140 vertical wires in 8 frboxes and 304310 horizontal wires in 6 frboxes.
       Completing 20% with 0 violations.
       Completing 30% with 969318 violations.
       Completing 60% with 1558723 violations.
       Completing 80% with 2134736 violations.

It read the same as the real patches, so the cause lies in how the round hands the routed database to the router, not
in the edits. The router ran out of the machine's memory at 90% of its first iteration (44 GB), so the iteration's
violation report was never written; the markers that the log names are short pieces of M2 and M3 at pins of nets
that the edit never touched (``net14993``, ``net15003``, ``u_lane3/u_first_x/_0339_``).

A first reading blamed the guides. Every one of the 118,973 routed nets still carries the guides of its global route
in ``5_route.odb`` (955,289 of them; ``getGuides`` on the database), the router read all of them (957,523 with the
incremental route's own), and track assignment laid out the same 452,140 and 304,310 wires as the full route of run
c1 did.

Second attempt: guides cleared
------------------------------

After ``global_route -end_incremental``, ``flow/eco.tcl`` clears the guides of every net that keeps its wires
(``$net clearGuides``), so only the nets of the patch reach the router. On run c1's own patch (``make eco
ECO_FROM=build/flow_c1 ECO_BUILD=build/flow_eco_c1r``, 6 threads; 1,164 cells added, 432 of them hold buffers, 1,954
nets to reroute) the router read 84,101 guides, and then::

       Completing 20% with 0 violations.
       Completing 30% with 884337 violations.

in 40 GB, and the run was stopped. Fewer guides did not change the count, so the guides were not the cause. The
clearing stays in the stage, since it keeps the router's work to the patch, and a round whose edit touches no net now
skips the route, because the router stops on an empty guide set (``DRT-0626 Guide loading failed``, seen on the
control once the guides were cleared).

The cause: extraction inside the round
--------------------------------------

Every round so far extracted the routed database in its own session before the edits (``extract_parasitics``, to time
the edits on routed parasitics), and then routed the same session's database. Writing run c1's ``5_route`` as DEF in
one session before and after that extraction shows what it does to the wiring: before it, the DEF holds 2.06 million
routed segments, 185,277 of them the router's patches (``RECT``); after it, 290 thousand segments and no patch. The
router then finds the pins and wires that those shapes joined apart, on nets that the edit never touched, which is
what the control's markers show: short pieces of M2 and M3 at pins of untouched nets.

Fix
---

``flow/eco.tcl`` no longer extracts before the edits. It times them on the start run's own extraction
(``ECO_SPEF``, the ``6_final.spef`` that the flow's final stage wrote, read once for each corner), writes
``5_route.odb`` right after the route and fill, and only then extracts to time the result. ``make eco`` passes the
start run's SPEF.

Run c2's own patch
------------------

The ECO stage of ``make signoff`` on run c2 (12 threads):

Before the edits the round timed run c2 at +18.47 ps of setup and +4.07 ps of hold (both corners on the start run's
SPEF, equal to the flow's own final figures). The edit (``flow/eco_repair.tcl``, hold margin 5 ps) added two hold
buffers in lane 0's NCO, and four nets were rerouted::

   ECO: 2 cells added, 0 removed, 0 resized, 0 moved; 4 nets to reroute
   ECO: guides dropped from 120784 nets that keep their wires
   ECO: 120784 signal nets keep their wires, 79 have none
       Completing 30% with 23 violations.
       Completing 100% with 62 violations.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 62.
   [ERROR DRT-1231] Pin u_eq/g_group\[0\].u_group/gradient_im\[0\]\[6\]$_DFF_P_/SI does not have access point

So keeping the patches took the count from about a million to 62: the extraction was the cause of the million. The
route still did not close. The 62 violations stayed through two iterations of about ten minutes each (40.7 GB), and
in the third the router stopped on a pin of an untouched net: ``net20676`` from ``hold20677``, which has its wire and
one access point in the start database, 38 um from the nearer new buffer (read in a session of its own on the start
database). The router was routing that net again, so it reached nets whose guides the round had dropped; the
violation report of the first iteration was not written, because the router writes it only at its end. The stage
took 1,792 s and ``make signoff`` stopped there.

Third attempt: route every net again
------------------------------------

The closing notes' other method keeps every guide and destroys every signal wire, so the detailed route works as the
flow's own does, from the flow's guides and the patch's. ``flow/eco.tcl`` now does this by default (``ECO_ROUTE=full``;
``ECO_ROUTE=incremental`` keeps the route above).

``make eco ECO_FROM=build/flow ECO_BUILD=build/flow_eco NUM_CORES=12`` on run c2 at commit ``67b3141`` made the same
two-buffer edit and then::

   ECO: full route, wires destroyed on 120784 nets, every guide kept
   [INFO DRT-0157] Number of guides:     965951
   [INFO DRT-0199]   Number of violations = 29842.
   [INFO DRT-0199]   Number of violations = 2979.
   [INFO DRT-0199]   Number of violations = 1664.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 421189 um.
   ECO: after the route
   worst slack max 17.02
   worst slack min 3.28

The detailed route closed with no violation in 49 minutes (41.0 GB at its peak), against 50.8 minutes for the flow's
own route of run c2, from which it differed by 45 um of wire in 421,234. On the round's own extraction, setup fell
from +18.47 to +17.02 ps and hold from +4.07 to +3.28 ps: the two buffers were added for a 5 ps hold margin, and the
new route cost 1.5 and 0.8 ps. The whole stage, with fill, final report and GDS, took 68 minutes and ended without error. So the stage now
routes, at the price of a whole detailed route, and a patch made for
a margin smaller than that shift does not reach its margin. This database has not been through sign-off; ``make
signoff`` runs it next.
