ECO attempt t2e on the routed database of run t2
================================================

``make eco ECO_FROM=build/flow_t2 ECO_BUILD=build/flow_t2e NUM_CORES=8`` ran ``flow/eco.tcl`` on a copy of run t2's
``5_route.odb``, to clear the sign-off misses of ``r08_t2_routed.rst`` on the routed database. It did not finish, and
no ECO database, GDS or sign-off exists.

The script reads the extracted parasitics once for each corner, and its timing then matched sign-off's exactly::

   worst slack max -14.72
   worst slack min -2.37

Its edits went as planned:

* Every load of the eight tie nets got its own tie cell (3,352 new cells).
* Each ``scan_out`` got an AND gate on the buffered ``scan_en`` and a port buffer, so that the port stays low in
  functional mode, as the RTL and bench have it (16 ports).
* ``repair_timing`` found the 4 setup endpoints and inserted 33 hold buffers.
* Detailed placement moved only new and resized cells (at most 4.7 um), with no failure.

It then marked the 3,482 nets of new, moved and resized cells for rerouting, ran ``global_route -end_incremental``
and ``detailed_route``. The first attempt was stopped by the kernel's out-of-memory killer at 38 GB, while a sign-off
run shared the machine. The second read more than a million violations at 30% of its first iteration::

   Completing 20% with 0 violations.    elapsed time = 00:06:23, memory = 33533.25 (MB).
   Completing 30% with 1027921 violations.    elapsed time = 00:09:41, memory = 39288.92 (MB).

It was stopped there. The count is far beyond the 3,482 rerouted nets, so the router most likely routed every net
again over its kept wires: the incremental global route of a database read from disk rebuilds the guides of every
net, not only of the marked ones. This was not confirmed.

What follows: route the ECO nets with the other nets' guides dropped, or move the fixes ahead of routing, where they
belong. Two of them now are: the RTL freeze removes the tie nets at their source, and ``flow/scan_stitch.tcl`` gates
each ``scan_out`` on ``scan_en`` behind a port buffer of its own that timing repair may not remove (run t4, placed).
The setup and hold misses are small enough for the flow's own repair on the next run.
