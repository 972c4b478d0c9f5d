Top clock tree: trunk, register groups and balance
==================================================

This record covers the first clock tree of ``hwq_ring``
(``flow/ring/cts.tcl``) and the repair after it
(``flow/ring/cts_repair.tcl``). The stops are black boxes, because no final
Liberty view of the stop exists yet, so the stop's insertion delay is taken
as 304 ps, the mean register arrival that the stop's own clock tree stage
reports at the slow corner. All figures are slow-corner estimates with
placement parasitics, and clock wires are estimated on M5.

Trunk
-----

``clk`` enters at x = 1,089 um on the south edge. We carry it along the strip
to the middle of the stop row and split it three times there, so that every
stop's tap sees the same seven buffers and about 470 um of wire. A trunk
that simply ran west from the pin would clock each stop 60 to 80 ps after
its east neighbour, and the ring, which flows west to east, would lose that
on every hop. The trunk has 21 BUFx12 buffers, at most about 140 um apart,
and each tap stands 3 um below its stop's ``clk`` pin. The taps lie within
636 to 649 ps. The price is the insertion delay. Each trunk stage takes about
80 ps, so the stops' registers arrive at about 946 ps, and the top's
registers must follow them there.

Register groups and balance
---------------------------

The top's registers form groups: the three return stages and the MBIST
command register in their fences, the east block, and the registers that
placement pulled out of the east block into the strip, which join the stop
whose tap is nearest. Each group gets a root buffer at its centre and a tree
of its own from ``clock_tree_synthesis -clk_nets``, together with the nets
behind the 50 clock gates and ``ctl_clk``. A group hangs on the nearest tap,
or higher up the trunk if its own tree is deeper than the stop's, and delay
buffers (BUFx2, RVT) in front of its root close the rest::

   ring: stop insertion delay 304.0 ps, so the stops' registers arrive at 945.9 ps on average
   ring: group return2, 161 registers from 810.4 to 953.7 ps with 6 delay buffers
   ring: group east, 1872 registers from 876.0 to 948.4 ps with 3 delay buffers
   ring: group strip7, 290 registers from 809.4 to 949.9 ps with 6 delay buffers
   ring: group strip5, 9 registers from 723.7 to 954.6 ps with 10 delay buffers
   ring: mean register arrival 950.5 ps against 945.9 ps for the stops' registers

Two earlier versions decided this shape. In the first, the delay buffers
stood at the tap and drove the long wire to the group, so one buffer added
107 ps and ``u_return2`` stopped 28 ps short. The chain now stands beside the
group's root. In the second, every register outside the fences was one east
group of 2,230 registers. Its tree was 405 ps deep and had to move up to
``clktrunk_b1``, and 22 ``u_mbist`` registers that placement had pulled
towards the broadcast fence were reached from the east block at 1,035 to
1,140 ps. That gave the worst hold miss before repair (-205.9 ps, a scan input
of ``u_mbist.address[0]``) and a clock skew of 289 ps after repair. The
strip groups took the skew to 186.5 ps.

Repair
------

Setup and hold were repaired at the slow and fast corners, with ``scan_en``
and ``bist_mode`` let free for hold repair so that the scan inputs and the
MBIST paths are covered.

=================================  =============  =============  =============
Figure                             East as one    Strip groups   Strip groups
                                   group, after   before repair  after repair
=================================  =============  =============  =============
setup WNS (ps)                     -136.4         -19.3          -10.8
setup TNS (ps)                     -623.4                        -30.0
hold WNS (ps, slow and fast)       10.0           -81.1          10.0
hold buffers                       2,259                         2,001
clock skew, report_clock_skew      289.0                         186.5
design area incl. stops (um2)      93,608                        93,597
=================================  =============  =============  =============

The first run also missed by 136.4 ps from ``scan_in[64]`` into
``u_reg_bridge.bus_addr[1]/SI``. Chain 64 begins on the bridge's ``ctl_clk``
flops, but the port's delay counted from ``clk``, so the path met the
1,000 ps bound between the clocks with the whole ``clk`` latency (984 ps) in
front of it. ``scan_in[64]`` now counts from ``ctl_clk`` in
``hwq_ring_ports.sdc``, and the second run includes that.

What still misses is ``noc_in_data`` into ``u_gateway.in_data``, by up to
10.8 ps on four endpoints. These registers sit behind the clock gate
``u_gateway.u_in_gate``, whose branch arrives after the mean at the fast
corner, so hold repair puts a chain of buffers on each input (ten on
``noc_in_data[98]`` in the first run) and the setup side then runs short.

Open
----

The tree builder does not balance the gated branches against the rest when
it is given the nets (``-clk_nets``). Hanging each gate on the trunk by its
arrival, as the stop does for its register file gates, would take the skew
out of the gateway's input register and cut the 2,001 hold buffers. The
balance target rests on the stop's estimated 304 ps until its final Liberty
view is read, and no path into or out of a stop is timed yet.
