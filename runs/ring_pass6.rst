Top sixth pass: port registers at their pins, buffered scan outputs
===================================================================

What the fifth pass left, traced
--------------------------------

The fifth pass's sign-off (runs/ring_pass5.rst) and its routed database, with
the extracted SPEF of each corner, were read again.

NoC port registers
~~~~~~~~~~~~~~~~~~

Placement had spread the NoC input registers (``u_gateway.in_data``) from
their pins at x = 1,102 to 1,115 um to 950 um, under stop 7, where the data
turns into the gateway's station, and the egress output registers
(``noc_out_data``) from 970 to 1,118 um. Their gated tree
(``u_gateway.in_clk``) reached the western ones through a 117 um wire from
``clkbuf_1_0_0`` at x = 1,082 um to ``clkbuf_4_4_0`` at 964 um, so, against
the ring's mean, routed and extracted:

==================  ===============  ===============  ===================
Registers           Slow             Fast             x, um
==================  ===============  ===============  ===================
``in_data``, 128    -0.7 to +71.4    +20.8 to +79.9   950 to 1,113
``noc_out_data``    -10.6 to +55.8   -0.3 to +52.5    970 to 1,118
==================  ===============  ===============  ===================

With the input delay counted from a register at the mean (``at_mean_arrival``)
and no common-path credit against such a reference, the NoC inputs' window
also loses the 5% derate on both sides of about 1.2 ns of latency. Hold repair
at the fast corner put up to ten BUFx2 on an input (``noc_in_data[41]``:
nine, 340 ps at the slow corner), which then missed setup by 120.4 ps. The
data paths from ``in_data`` inward had 240 ps or more to spare at the slow
corner (``in_data[24]`` to the station's ``ring_out_flit[24]``: 466.7 ps),
so the registers can stand at their pins.

Sign-off counts as port registers those on a path to or from a port,
scan ports included: 265 NoC registers and the first flop of each of the
three ``clk`` scan chains. The fifth pass's worst at the slow corner,
``g_entry[2].entry_q[9]`` (+71.8 ps), is the first flop of chain 67, an egress
entry that the greedy walk happened to reach at a cut.

Request flags
~~~~~~~~~~~~~

``u_cfg_bus.stop_req_valid[0]`` stood at the east end (in stop 7's strip
clock group), so its wire to stop 0's ``cfg_req_valid`` crossed about
1,000 um in one cycle (-130.8 ps). Its select register before it stood at
the east end as well: on a line of two registers from the east block to a
stop, every position gives the same wire length, so placement has no reason
to split the distance.

Scan chains
~~~~~~~~~~~

The greedy nearest-neighbour walk left stragglers for its end: chain 67 ran
from ``u_gateway.u_ingress.g_handle[6].read_q[8]`` in the east block to
``u_return2.flit_out[115]`` in the west column, about 1,000 um, and that scan
input missed setup by 119.4 ps in func.

Estimate and routed clock
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage's database of the fifth pass was timed on the placement
estimate and compared, register by register, with the routed and extracted
database (slow corner):

=========================  ===============================  ==================
Clock wire estimate        Routed minus estimate at the     Spread of the
                           stops' clk pins, stop 0 to 7     difference (sd)
=========================  ===============================  ==================
M5 (the flow's)            115, 117, 140, 139, 146, 145,    20.3 ps
                           147, 167 ps
resistance x 1.5           42 to 82 ps                      13.0 ps
resistance x 2.0           -28 to 6 ps                      16.6 ps
=========================  ===============================  ==================

Scaling the estimate's resistance moves the mean but keeps a west-to-east
gradient of 35 to 50 ps, so it is no cure. Per layer the extraction agrees
with the estimate's layer values (41 clock nets over 50 um: capacitance 0.99
of the layer values, resistance 1.08); the difference is where the router
put the nets: ``clktrunk_c0`` (west) has 66 of its 144 um on M6 and
``clktrunk_tap0`` 141 of 149 um on M6 and M7, while the east trunk nets
``clktrunk_b1`` and ``clktrunk_c1`` run almost all on M4, and
``clknet_0_clkgroup_east`` has 115 of its 131 um on M2 and M3. The flow
cannot yet tell the router which layers a clock net takes; this stays open.

What changed
------------

- Placement (flow/ring/place.tcl): the 265 NoC port registers stand in 16
  columns of 17 above the pin wall, in the order of their pins, from
  x = 1,089.3 um, and each stop's request flag 3 um under its
  ``cfg_req_valid`` pin. They are fixed while global placement pulls their
  logic to them, then released to the legalizer.

  A first try put them in fences instead (an exclusive region for the NoC
  registers and one of 5 by 4 um for each flag). Global placement then
  diverged (GPL-0323, reverted to its iteration 189 at 0.247 overflow) and
  left 6,100 cells between x = 1,000 and 1,020 um, 1,424 in the strip's
  keep-out and 2,657 over the stops; the legalizer did not finish in ten
  minutes. Dropping the new fences after that placement did not help, so
  the placement itself was at fault. The try was stopped.
- The case on ``scan_en`` is lifted, with ``bist_mode`` and ``scan_mode``,
  for the port buffers and ``repair_design`` in the placement stage. The
  port buffers went from 166 to 234 outputs (the 68 scan outputs now
  have theirs).
- Scan chains (flow/common/ring_scan.tcl): the ``clk`` flops are swept in
  5 um columns from east to west, up one column and down the next, instead
  of the greedy walk, and the three ``clk`` chains begin at the NoC input
  register nearest their scan input.

The sixth pass
--------------

``make ring-views`` from the floorplan at ab79bf6, 4 threads and 12 for the
router:

=======================  ===============  ===============  ============================
Stage                    Setup WNS, slow  Hold WNS         Notes
=======================  ===============  ===============  ============================
placement                -57.1 ps         -40.3 ps         ideal clocks; the worst are
                                                           the client ports into the
                                                           stops; 234 output port
                                                           buffers (166 before)
clock tree                                                 the east group, deepest, hung
                                                           200 um from its trunk net
                                                           and set the target: stops'
                                                           registers raised by 98.3 ps
                                                           to 1,052.8 ps
clock tree, repaired     -90.9 ps         +7.2 ps          3,077 hold buffers; the NoC
                                                           inputs, from +250.0 ps
                                                           before hold repair
global route, repaired   -114.6 ps        -12.7 ps         client ports; 58 buffers,
                                                           203 hold buffers
detailed route           2 violations                      29 iterations, 75.6 min
=======================  ===============  ===============  ============================

The router's violations fell 11,806, 3,372, 2,777, 898, 449, 330, 264,
222, 127, 125, 76, 65, 56, 42, 26, 26, 12, 12, 12, 4, 4 and then stayed at
2: an M4 spacing to VDD and an M6 short to VSS at x = 1,113 um,
y = 9.4 to 10.4 um, among the NoC input registers.

``signoff run signoff/hwq_ring.toml --only slack,clocks,electrical,routing,drc
-j 3`` on its final database, in a folder of its own, gave the figures
below; the full run further down repeats them.

==============================  ===============================  ===============================
Check                           Fifth pass                       Sixth pass
==============================  ===============================  ===============================
port register skew              79.9 ps (fast), 29 to 30 of 268  13.9 ps (slow), 8.1 ps
                                over                             (typical), 5.4 ps (fast): pass
clock-pin slew, typical         1 pin, 64.5 ps                   1 pin, 60.1 ps
setup, slow, func               -130.8 ps (stop 0's request      -77.3 ps (stop 0's answers into
                                flag; 228 endpoints)             ``u_cfg_bus.req_wdata``; 197
                                                                 endpoints, of which the NoC
                                                                 inputs -37.6 ps and the client
                                                                 ports into the stops -75.4 ps)
setup, slow, mbist              -151.1 ps                        -507.9 ps (``u_mbist.element[1]``
                                                                 to ``bist_cmd_write``)
hold, fast                      -11.9 ps (``noc_in_data``)       -22.9 ps (core reset into
                                                                 ``u_cfg_bus.response``, 8
                                                                 endpoints)
slew over 320 ps, slow          266 pins, worst 7,378 ps         159 pins, worst 482.5 ps
ports with no buffer            2,252                            2,184 (the client ports)
routing                         clean                            2 violations
==============================  ===============================  ===============================

The port registers now lie within 50 ps of the mean at every corner, the
request flag's miss and the long scan hop are gone, and the scan outputs
have their buffers. The NoC inputs still carried RVT hold buffers that cost
them setup (-37.6 ps). The MBIST miss grew to 507.9 ps: the controller's
gates (``INVx1``, ``OAI21x1``, ``NAND2x1`` driving 17 to 29 fF at up to
391 ps of slew) were never resized, because every repair stage held
``bist_mode`` at 0, where the func and mbist SDCs differ, so no stage saw
the MBIST paths; the fifth pass's placement of the same gates happened to
leave -151.1 ps.

A seventh pass, stopped
-----------------------

Two changes went into a pass from the tree stage's repair onward:

- Hold buffers limited to SLVT in the tree and global-route stages. On the
  sixth pass's tree the NoC input ``in_data[51]`` had +250.0 ps of setup at
  the slow corner before hold repair and -70.4 ps (fast) and -96.0 ps (slow)
  of hold, since the input delay counts from a register at the mean and the
  derate takes 5% on each side of about 1.06 ns (slow) and 0.77 ns (fast) of
  latency with no common-path credit. RVT BUFx2 are 1.9 times slower at the
  slow corner than at the fast one, SLVT 1.67 times (the kit's tables at
  the second slew index). A trial of the tree stage with SLVT hold buffers
  left the worst non-client setup at -15.0 ps, where the stage had left
  -90.9 ps.
- Setup repair in both stages with ``bist_mode`` free, so that the MBIST
  paths are repaired beside the functional ones (the func and mbist SDCs
  differ only in that case).

The tree stage then inserted 3,995 hold buffers (3,077 in the sixth pass)
and ended at -61.8 ps of setup, and the global route stage at -93.1 ps (a
new miss from the core reset to stop 0's request flag, after the repair had
rebuffered the reset tree) with 154 hold buffers. The detailed route had
14,239, 5,513, 5,735, 3,447 and 3,068 violations after its first five
iterations, at about ten minutes each (the sixth pass: 449 after five, at
about three minutes), and was stopped at 50 minutes, since it could not
end within the session. Both changes were taken out of the flow again; the
sixth pass is the one signed off below. The extra buffers need room first:
the NoC registers' columns and the hold buffers in front of them share the
east block's lower rows with the port buffers.

Sign-off of the sixth pass
--------------------------

With the flow back at the sixth pass's (``make ring-views``: every stage
kept), ``signoff run signoff/hwq_ring.toml -j 14 --record`` on the sixth
pass's final database: SIGNOFF FAIL, 21 passed. Failed: routing, DRC and LVS,
all three from the two router violations (DRC: two markers each of
M4.S.1 and M6.AUX.3 at x = 1,113 um in the 249 of 1,243 windows drawn; LVS:
the short between ``_07233_`` and VSS). Open: parasitics (the ``tool:`` row,
unchanged), slack, clocks (one clock pin at 60.1 ps at the typical corner),
electrical (159 slew pins) and levels (the stop's own sign-off is OPEN).
Port register skew passes (13.9 ps at the slow corner, 0 of 265 port
registers over), and so do IR (VDD 1.74%, VSS 1.88%), power (222.9 mW),
equivalence, gate-level bench, crossings, exceptions and mutants. The figures stand in runs/signoff.csv: setup -507.9 ps
(mbist), hold -22.9 ps, cell area 3,383.3 um2 (3,276.4 in the fifth pass).

Against the fifth pass, the sixth gains the port skew, the NoC inputs, the
request flag, the scan outputs and the long scan hop, and loses the clean
route and the MBIST path. It is the database at hand; the fifth pass's
stands in runs/ring_pass5.rst.

Project checks
--------------

``scripts/own_checks.sh`` on both levels' sign-off outputs (the stop after
its third ECO), its steps now run ten at a time (``OWN_JOBS=10``), each with
a log of its own in build/checks/own: 18 passed, 6 failed.

====================  ===================================================
Check                 Sixth pass
====================  ===================================================
flat timing, slow     setup -81.4 ps func (``client_wr_valid[5]`` into
                      stop 5's head gate enable, 435 endpoints), -508.4 ps
                      mbist; hold -14.0 ps (5 endpoints); shift setup
                      passes
flat timing, fast     hold -25.8 ps from ``client_rsp_ready[7]`` into stop
                      7's client port (437 endpoints), -22.9 ps in shift
SRAM slack, slow      func 69.5 ps flat on all 64 macros (63.7 ps stop
                      alone), mbist 189.7 ps: pass
port clocks           49.0 ps (slow) and 37.3 ps (fast) off the mean at
                      stop 7's registers against 50 ps: pass
SLVT, summed IR       stop 11.4%, top 16.7%, all 11.8%; VDD 2.05%, VSS
                      2.30% (3%): pass
scan shift            8 stop chains (801 shifts) and 68 top chains (898
                      shifts): pass
gate-level MBIST      1,286 cycles, all 64 macros pass, and a fault flags
                      its macro alone
====================  ===================================================

Next
----

- MBIST paths: lift ``bist_mode``'s case for the setup repairs, alone,
  without the SLVT hold buffers. A trial of the tree and global-route
  stages with only that change (8814bed's files) on the sixth pass's tree,
  in a scratch folder, put 3,077 and 161 hold buffers (the sixth pass: 3,077
  and 203) and ended the global route at -68.7 ps in func (the sixth pass:
  -114.6 ps). Timed in mbist on the placement estimate, the command
  register's worst input went from -283.9 ps (the sixth pass's global
  route database) to -0.9 ps. It was not routed, and the flow does not
  carry it yet.
- NoC inputs: hold buffers with a smaller slow-to-fast ratio need room
  first. The next try spreads the NoC registers over more rows, so that
  the area above the pin wall keeps free tracks, where the router left its
  two violations.
- The east group hung 200 um from its trunk net, where a net 133 um away
  would have cost 6.4 ps more of the target; the tree stage should weigh
  the length of that unbuffered wire, or give it repeaters.
- Client ports into the stops (-75.4 ps): the stop closes them with
  6.3 ps at its own level, and the top's reference register with its 5%
  derate on about 1.2 ns of latency takes about 80 ps more; the stop
  needs that margin in its own constraints, which is a stop rebuild.
