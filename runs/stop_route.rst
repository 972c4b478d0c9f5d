Stop detailed route, final database and first sign-off
======================================================

Detailed routing of the stop (``make stop-route``) started from the global
route with no overflow and finished clean after nine iterations in 42
minutes on 8 threads, with 12.5 GB at its peak. The middle of the logic band
held most of the work until the third iteration::

   [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 16599.
   [INFO DRT-0195] Start 2nd optimization iteration.   Number of violations = 4726.
   [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 490.
   [INFO DRT-0195] Start 8th stubborn tiles iteration. Number of violations = 0.

The final stage found no antenna violation (the kit has no antenna rules),
filled the rows with ``FILLER`` cells of all three flavours and wrote the
database, DEF, netlist and GDS. The first fill step failed with
``DPL-0050 No fillers found for RVTN``, because a row filled with LVT
fillers next to RVT cells breaks the implant, so the fillers now come in
every flavour.

Timing with extracted parasitics
--------------------------------

=============================  ===============  ===============  ===============
Item                           Global route     Routed           Limit
=============================  ===============  ===============  ===============
setup WNS, slow                -7.8 ps          -59.5 ps         0
setup TNS, slow                -15.6 ps         -1,324.5 ps      0
hold WNS, fast                 +5.0 ps          -0.2 ps          0
max slew                                        415 ps           320 ps
cells                          28,366 (routed)
utilization                    58.8%
=============================  ===============  ===============  ===============

The worst paths are enables of the queue table's count gates
(``u_queue_table.g_queue[19].u_count_gate``, -59.5 ps). The path starts at a
read pointer register whose x1 output drives 18 fF with a 236 ps slew, then
passes a ``BUFx2`` with 29 loads and an ``OR3x1`` with 13 fF::

     6   18.3  235.8  153.8  481.7 ^ u_queue_table.g_queue[2].read_q[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    29   28.0  179.0  116.5  946.0 ^ place3240/Y (BUFx2_ASAP7_75t_L)
     3   13.1  200.9  145.9 1091.8 ^ _37678_/Y (OR3x1_ASAP7_75t_R)
               101.9    2.1 1183.2 v u_queue_table.g_queue[19].u_count_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)

The routed wires in the congested middle are longer than the global route
assumed, and no repair has seen them yet.

ECO
---

``flow/stop/eco.tcl`` repairs slew, setup and hold on the routed database
with extracted parasitics at both corners, lets only new and resized cells
move, and routes the nets of changed cells again. Its repair, before routing,
gave this::

   [INFO RSZ-0038] Inserted 11 buffers in 13 nets.
   final |  0 |  74 |  0 |  0 |  2 | +0.0% |  1.286 | -10248.0 |  0.0 |  0 | u_bank3.u_input_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 7 hold buffers.
   88 cells changed, 205 nets to route again

The repair itself met setup (+1.3 ps) and hold on the extracted wires, but
the incremental detailed route failed. After 21 minutes in its first pass, at
16 GB, the router stopped on a port net and the session crashed::

   Error: checkConnectivity break, net client_rd_queue[0]
   Segmentation fault

So the final stage still reads the routed database from before the ECO, and
the GDS, views and sign-off below are from it. The next attempt should also
destroy the wires of every net that a new buffer split, and of the port nets
next to changed cells, before the incremental global route.

First sign-off
--------------

``signoff run`` was run once on the final database before the ECO, from a
copy of ``signoff/hwq_stop.toml`` whose ``[files]`` name
``build/stop/6_final.odb`` and ``build/stop/6_final.gds``. Its slack equals
the flow's own report to the picosecond (-59.491 ps setup, -0.233 ps hold).

==============  ======  ===========================================================
Check           Result  Figure and cause
==============  ======  ===========================================================
slack           FAIL    setup -59.5 ps in func and mbist (63 endpoints, count gate
                        enables), hold -0.2 ps at one scan input; the ECO targets both
electrical      FAIL    209 pins over the 320 ps slew limit (worst 415 ps), the same
                        weak drivers in the middle of the band; the ECO targets them
ir              FAIL    VDD 0.754% and VSS 1.435% against the stop's 0.75%; the VSS
                        peak is at the west edge (2.3, 36.7 um), not diagnosed yet
structure       FAIL    nine unread inputs (``cfg_req_wdata[22]`` and up), which
                        need ``[[allow]]`` entries with their reason
crossings       FAIL    ``rst_n`` to ``u_reset_sync.u_sync.stage1`` has no
                        ``[[crossing]]`` entry (scheme reset) in func and mbist
==============  ======  ===========================================================

Lock, size, placement, grid, design, equivalence, LVS, routing, power,
macros, RTL, parasitics, corners, bench and coverage passed. The kit has no
antenna rules.

Clocks passed at every corner (port skew 45.7 ps against 50, clock slew
47.0 ps against 60, latency 308 ps, skew 85 ps), as did sdc, constrained,
exceptions, drc, gate simulation and mutants. ``record`` failed only because
``runs/signoff.csv`` has no row for the stop, which a run with ``--record``
from the committed configuration writes. The verdict was::

   SIGNOFF FAIL hwq_stop (not signed off): 22 passed; failed: structure, crossings, ir, slack, electrical, record
