Clock balancing and the rebuilt ECO stage, tried on earlier databases
=====================================================================

Two scripts were tried on the databases of runs t3 and t2 before the closure run c1 used them.

Clock balancing after the tree (trial on t3)
--------------------------------------------

``flow/clock_balance.tcl`` was sourced on run t3's ``4_1_cts.odb`` (tree, register files hung, repair done) in a
scratch session, with placement parasitics and clock wires on M5, at SS and without derates. It found 965 ungated
flops and five clock gates. The gated branches already lay within 13 ps of the ungated registers' mean (343.4 ps for
the equalizer, 320.8 to 336.7 ps for the lanes, 330.7 ps ungated), so step 1 adds a buffer only where the gap exceeds
half a stage (one ``BUFx2`` ahead of a gate or leaf buffer adds about 24 ps at SS). The spread was inside the
branches: the leaf clusters of the builder lay from 299.8 to 369.0 ps.

A first version recomputed its target, the 95th percentile of the flops' arrivals, in every round and forced at least
one stage on every cluster outside a 10 ps window. The clusters then chased the rising percentile (352.1, 358.8,
366.4 ps) and 1,350 buffers left the spread at 46 ps. The committed version takes the target once, before any
cluster moves, and moves only clusters that are at least half a stage early::

   Clock balance: round 0 flops at SS min 299.8 max 369.0 ps over 12337, target 352.1 ps
   Clock balance: round 0 delayed 426 leaf clusters by 516 buffers
   Clock balance: round 1 flops at SS min 318.9 max 365.5 ps over 12337, target 352.1 ps
   Clock balance: round 1 delayed 171 leaf clusters by 171 buffers
   Clock balance: round 2 flops at SS min 333.7 max 365.5 ps over 12337, target 352.1 ps
   Clock balance: 140 port registers
   Clock balance: round 0 port registers at SS min 344.6 mean 350.3 max 360.6 ps
   Clock balance: 687 buffers added

The register spread at SS fell from 69.2 to 31.8 ps and the port registers lay within 16 ps, for 687 buffers, on
placement parasitics. Routing and sign-off's derates add to both figures, so the closure run measures them again on
the extracted database. The port registers are found through the logic between ports and flops, scan ports aside (140 here; sign-off
counted 172 on run t2, whose ``scan_out`` ports still showed the chains' last flops in functional mode).

The rebuilt ECO stage on a small patch (t2h)
--------------------------------------------

``flow/eco.tcl`` now takes its edits from a script of their own (``ECO_EDIT``; ``flow/eco_repair.tcl`` repairs setup
and hold) and routes with the flow's own detailed-route arguments. It was run as
``make eco ECO_FROM=build/flow_t2 ECO_BUILD=build/flow_t2h NUM_CORES=4 ECO_HOLD_ONLY=1``, so that the patch held only
hold buffers::

   worst slack max -14.72
   worst slack min -2.37
   [INFO RSZ-0046] Found 31 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 31 hold buffers.
   ECO: 125244 unchanged cells locked for detailed placement
   ECO: 31 cells added, 129160 removed, 0 resized, 0 moved; 62 nets to reroute
   [INFO DRT-0267] cpu time = 01:43:32, elapsed time = 00:27:41, memory = 4626.12 (MB), peak = 4652.00 (MB)
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.

The 129,160 removed cells are the filler cells that the stage takes out before placement and puts back after the
route (the count now leaves them out). Only the 31 new buffers moved, and 62 nets lost their wires. The router's pin
access for the whole block took 28 minutes on four threads, and its first pass had reached 20% with no violation at
30 GB when the run was stopped, because the closure run needed the memory. Run t2e had read over a million violations
by 30% with 3,482 nets destroyed; this trial neither confirms nor rules out that the same happens past 30%. The
stage is therefore shown in full on the closure run's own patch (``runs/r13``), with ten threads.
