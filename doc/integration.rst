Hardware queue ring: integration notes
======================================

``hwq_ring`` is one hard block in ASAP7, a strip of 1,123.794 x 102.600 um at
the current stop size, which sits between the cluster row and the NoC and
memory row. It contains eight instances of the stop partition ``hwq_stop``
(``u_stop0`` to ``u_stop7``, west to east) and the top logic in the east
block. The clusters abut its north edge, where each client port lies right
above the stop that serves it. Every other port leaves the south edge at the
east end. How the block is laid out and why is given in the specification
(Hardware queue ring: specification), sections Floorplan and Power grid.

Hand-off views
--------------

Each view below is built by the make target named beside it, and paths are
relative to the repository. The stop's views come from its routed database.
The top's flow reaches placement today.

.. list-table::
   :header-rows: 1
   :widths: 8 26 18 48

   * - Level
     - View
     - Target
     - Path
   * - stop
     - synthesized netlist
     - ``stop-synth``
     - ``build/stop/1_synth.v``
   * - stop
     - routed database, DEF, netlist and SPEF
     - ``stop-final``
     - ``build/stop/6_final.odb``, ``6_final.def``, ``6_final.v``,
       ``6_final.spef``
   * - stop
     - GDS
     - ``stop-final``
     - ``build/stop/6_final.gds``
   * - stop
     - abstract LEF
     - ``stop-views``
     - ``build/stop/views/hwq_stop.lef``
   * - stop
     - netlist
     - ``stop-views``
     - ``build/stop/views/hwq_stop.v``
   * - stop
     - Liberty, slow, fast and typical
     - ``stop-views``
     - ``build/stop/views/hwq_stop_slow.lib`` (and ``_fast``, ``_typical``)
   * - stop
     - SPEF, slow, fast and typical
     - ``stop-views``
     - ``build/stop/views/hwq_stop_slow.spef`` (and ``_fast``, ``_typical``)
   * - stop
     - SDC
     - in the repository
     - ``flow/sdc/hwq_stop_MODE.sdc``, then ``flow/sdc/hwq_stop_ports.sdc``
   * - top
     - synthesized netlist
     - ``ring-synth``
     - ``build/ring/synth/hwq_ring.v``
   * - top
     - placed database
     - ``ring-place``
     - ``build/ring/place.odb``
   * - top
     - SDC
     - in the repository
     - ``flow/sdc/hwq_ring_MODE.sdc``, then ``flow/sdc/hwq_ring_ports.sdc``

``MODE`` is ``func``, ``mbist`` or ``shift``. The stop's Liberty views are
written one corner at a time, from the stop's SDC without its input drivers,
because the top counts its own drivers. The kit has one set of extraction
rules, which serves all corners. The register file has no layout in the kit,
so its cell in the stop's GDS is empty.

The top has no clock tree, routing, GDS, abstract LEF, Liberty view, SPEF or
routed netlist yet, and ``make signoff`` has no recipe yet. Both ports SDC
files source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which
refers each port delay to the mean clock arrival at the registers once the
tree is built. A flow without that file must give the same delays against the
clock.

Pins
----

All of the top's pins are on M5. The 2,184 client pins (273 for each stop)
lie on the north edge, each one right above the stop pin that its net
reaches, with the same shape. Their order is therefore that of the stop's
north edge, given in the specification, section Stop pins, shifted by the
stop's origin.

The 492 other pins leave the south edge of the east block, one on every
second M5 track (0.096 um apart), the last one about 1 um from the east
corner. Bits run in ascending order from west to east. The x positions below
hold for the current die width.

===================  ====  ===================
Pins                 Bits  x (um)
===================  ====  ===================
``scan_in``          68    1,075.644 to 1,082.076
``scan_out``         68    1,082.172 to 1,088.604
``scan_en``          1     1,088.700
``scan_mode``        1     1,088.796
``bist_mode``        1     1,088.892
``rst_n``            1     1,088.988
``clk``              1     1,089.084
``noc_out_ready``    1     1,089.180
``noc_out_valid``    1     1,089.276
``noc_out_queue``    3     1,089.372 to 1,089.564
``noc_out_data``     128   1,089.660 to 1,101.852
``noc_in_valid``     1     1,101.948
``noc_in_ready``     1     1,102.044
``noc_in_queue``     3     1,102.140 to 1,102.332
``noc_in_data``      128   1,102.428 to 1,114.620
``reg_req``          1     1,114.716
``reg_ack``          1     1,114.812
``reg_write``        1     1,114.908
``reg_addr``         16    1,115.004 to 1,116.444
``reg_wdata``        32    1,116.540 to 1,119.516
``reg_rdata``        32    1,119.612 to 1,122.588
``ctl_rst_n``        1     1,122.684
``ctl_clk``          1     1,122.780
===================  ====  ===================

The block routes signals on M2 to M7 and power on M8 and M9.

Clocks and resets
-----------------

==========  ===========  =========  ============================================
Pin         func, mbist  shift      Requirement
==========  ===========  =========  ============================================
clk         1.0 GHz      100 MHz    core clock
ctl_clk     200 MHz      100 MHz    asynchronous to ``clk`` in func and mbist,
                                    in phase with it in shift
rst_n       async        async      low for at least 4 ``clk`` cycles (4 ns)
ctl_rst_n   async        async      low for at least 4 ``ctl_clk`` cycles (20 ns)
==========  ===========  =========  ============================================

Both resets are active low and may change at any time, because each is
synchronized on assertion as well as on release. The clock of a domain must
run while its reset is low, since the reset takes effect only through clock
edges. The two resets may be released in either order. While a domain is in
reset the ready and valid outputs of that domain are low, and no port accepts
a transfer. What a reset of one domain alone does to traffic and to a
pending register access is given in the specification, section Resets.

Inside the block, ``rst_n`` must reach all nine reset synchronizers (one in
each stop and one in the top) within 1,000 ps of the pin, and ``ctl_rst_n``
its one synchronizer within the same bound. Neither has a hold check.

Test modes
----------

``bist_mode`` and ``scan_mode`` are static. They must be set before the
clocks start in a mode and held until the mode ends.

=======  ===========  =========  ========  =========================================
Mode     scan_mode    bist_mode  scan_en   Clocks
=======  ===========  =========  ========  =========================================
func     0            0          0         1.0 GHz and 200 MHz
mbist    0            1          0         1.0 GHz and 200 MHz
shift    1            0          1         both 100 MHz, in phase
=======  ===========  =========  ========  =========================================

``scan_mode`` opens all clock gates. ``scan_en`` is also timed at 1.0 GHz
with 100 ps outside the block, so an at-speed capture can follow the last
shift.

Scan chains map to stops by bit. ``scan_in[8s+7:8s]`` and
``scan_out[8s+7:8s]`` are the eight chains of stop ``s``, and
``scan_in[67:64]`` and ``scan_out[67:64]`` the four chains of the top. The
current netlists have eight chains of 601 flops in each stop and chains of
695, 695, 695 and 694 in the top. Chain 64 starts with
the flops on ``ctl_clk`` and passes to those on ``clk`` through a lockup
latch. The kit's scan flops have only an inverting output, so each stage
inverts. The chain order and polarity are in the netlists only, because no
scan definition file is written yet. Each ``scan_out`` pin passes an AND gate
with ``scan_en``, so the chain outputs are low while ``scan_en`` is low and
are read while shifting only.

An MBIST run is started in mbist mode by writing the start bit of
MBIST_CONTROL. It tests all 64 macros at once in 1,286 cycles. After done,
BIST_STATUS of each stop gives one fail flag per macro. Queue contents are
undefined after a run, and software must reset the tables before traffic. The
sequence is in the specification, section MBIST.

Register port
-------------

The register port is a four-phase request and acknowledge port on
``ctl_clk``. The requester holds ``reg_addr``, ``reg_write`` and
``reg_wdata`` with ``reg_req`` high until it sees ``reg_ack`` high, then
drops ``reg_req``, and ``reg_ack`` falls after it. ``reg_rdata`` is valid
while ``reg_ack`` is high. Every access is acknowledged, and a write returns
the written value. ``reg_addr[15:12]`` selects a stop (0 to 7), the gateway
(8) or the control registers (9), and ``reg_addr[11:0]`` is a word offset.
The registers are listed in the interface description (Hardware queue ring:
interface), section Register map.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, always on. Its supply pins
are 4 x 4 um squares on M9, one under each bump position, on the block's M9
straps (4 um wide, 54 um apart for each net).

=====  ======================  ===========  ====
Net    Bump x (um)             Rows y (um)  Pins
=====  ======================  ===========  ====
VDD    27 + 54 n, n = 0 to 20  24.3, 72.9   42
VSS    54 + 54 n, n = 0 to 19  24.3, 72.9   40
=====  ======================  ===========  ====

Positions are relative to the block's lower left corner. The chip's bump
map must place a bump of the right net on each of these pins. The block
takes the whole static drop allowed on each rail, 3% of the supply (2.25% in
the top and 0.75% in the stops), counted from these pins. The chip's drop
up to the bumps is outside it. The 64 register files count 1.5 mW each in
this budget (estimate).

Port timing
-----------

The figures below are the budgets at the top's ports in func and mbist. Each
delay counts from the mean clock arrival at the block's registers, and all
minimum delays are 0 ps. Every output of the block is driven by a register.

============  =========  =======  =======  ===================  ====
Ports         Clock      Input    Output   Driver               Load
============  =========  =======  =======  ===================  ====
``client_*``  clk        400 ps   400 ps   BUFx2_ASAP7_75t_R    4 fF
``noc_*``     clk        500 ps   500 ps   BUFx2_ASAP7_75t_R    10 fF
``reg_*``     ctl_clk    2 ns     2 ns     BUFx2_ASAP7_75t_R    4 fF
============  =========  =======  =======  ===================  ====

The client budget assumes a cluster abutted to the north edge, and the NoC
budget a router across one channel. The scan ports get 100 ps outside in
func and mbist and 5 ns in shift. The clock uncertainty is 30 ps for setup
and 8 ps for hold on ``clk``, 150 ps and 8 ps on ``ctl_clk``, and 300 ps and
8 ps in shift, with 5% on-chip variation at each corner.

Known limitations
-----------------

* The block is not signed off, and no sign-off run of either level is
  recorded yet.
* The register file has a typical view only. Timing figures that rest on it
  are estimates, and its delays are derated by 10%.
* The kit's technology LEF has no antenna rules, so the antenna check finds
  nothing by construction.
* Reads in flight at a reset get no response. After ``ctl_rst_n`` alone a
  write that was pending can be performed twice.
* The gateway moves at most one flit every two cycles in each direction.
* An INGRESS_CONFIG write with a size code above 9 is ignored and not
  counted.
* Handles 28 to 31 exist on each client port. Writes to them are dropped and
  counted.
