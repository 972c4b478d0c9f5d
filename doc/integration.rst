Hardware queue ring: integration notes
======================================

``hwq_ring`` is one hard block in ASAP7 that sits between the cluster row to
the north and the NoC and memory row to the south. It contains eight
instances of the stop partition ``hwq_stop`` (``u_stop0`` to ``u_stop7``,
west to east) and the top logic, most of it in the east block. Each cluster
abuts the north edge right above the stop that serves it, and every other
port leaves the south edge at the east end. The layout and its reasons are
given in the specification (Hardware queue ring: specification), sections
Floorplan and Power grid, and the ports and registers in the interface
description (Hardware queue ring: interface).

The stop is signed off, and the top is not. The top's latest full run
ended in SIGNOFF FAIL, and it was built on the stop before the stop's last
ECO, so no top yet contains the signed-off stop. Every figure below names the run
that made it, by the short names in this table.

===================  ===========================================  ==============================
Run                  Run record                                   Database
===================  ===========================================  ==============================
signed-off stop      Stop: a buffer on the long wire that the     stop after its second ECO with
                     slew repair missed                           the long-wire buffer,
                                                                  SIGNOFF PASS
ninth pass           Ninth pass: make signoff from a clean        top on the stop before that
                     checkout                                     buffer, SIGNOFF FAIL with 22
                                                                  checks passing
pin-order run        Pin orders of both levels, and figures for   queries of the two databases
                     the integration notes                        above and of their sign-off
                                                                  results
===================  ===========================================  ==============================

Hand-off views
--------------

``make stop-final stop-views`` and ``make ring-final ring-views`` build each
level from its sources to the files below, with paths relative to the
repository. ``make signoff`` builds both and signs them off. The views
handed off today are those of the signed-off stop and of the ninth pass.

===================  =====================================  ==========================================
View                 Stop (``build/stop/``)                 Top (``build/ring/``)
===================  =====================================  ==========================================
GDS                  ``6_final.gds``                        ``final/hwq_ring.gds``
database, DEF        ``6_final.odb``, ``6_final.def``       ``final/hwq_ring.odb``, ``final/hwq_ring.def``
abstract LEF         ``views/hwq_stop.lef``                 ``views/hwq_ring.lef``
netlist              ``views/hwq_stop.v``                   ``views/hwq_ring.v``
Liberty per corner   ``views/hwq_stop_CORNER.lib``          ``views/hwq_ring_CORNER.lib``
SPEF per corner      ``views/hwq_stop_CORNER.spef``         ``views/hwq_ring_CORNER.spef``
SDC per mode         ``views/hwq_stop_MODE.sdc``            ``views/hwq_ring_MODE.sdc``
mean clock arrival   ``views/hwq_stop_CORNER.latency``      none
===================  =====================================  ==========================================

``CORNER`` is ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C)
or ``fast`` (FF, 0.77 V, 0 C), and ``MODE`` is ``func``, ``mbist`` or
``shift``. Each Liberty view is written by an OpenROAD run of its own, because
with several corners loaded every view would get the slow corner's delays.
The Liberty views are written without input drivers, so the integrator
counts its own. The kit has one set of extraction rules, so the three SPEF
files of a level differ only in their date line. The SDC views are the
mode's constraints read with the routed clock tree, so each port delay
carries the reference pin that the tree gives. The stop's ``func`` and
``mbist`` views time ``scan_en`` free, as the flow does, while its sign-off
adds a case analysis of 0 on it (``flow/sdc/hwq_stop_mission.sdc``), which
the top provides. The netlists leave out taps and fillers. The register
file has no layout in the kit, so its cell in both GDS files is empty. The
top's GDS takes the stops from the stop's GDS, or leaves them as empty
abstracts when that file does not exist.

The stop's ``.latency`` file holds the mean clock arrival at its registers
behind its ``clk`` pin, which the top's clock tree balances its own
registers to. The Liberty view alone cannot give it, because its earliest
clock path is a register file's clock.

Pin orders
----------

The pin orders are generated from the final databases by
``scripts/pin_order.tcl``:

.. code-block:: text

   make pin-orders
   scripts/pin_order.tcl DATABASE build/pins/NAME_pins.csv

``make pin-orders`` reads ``build/stop/6_final.odb`` and
``build/ring/final/hwq_ring.odb`` unless ``PIN_STOP_ODB`` and
``PIN_RING_ODB`` name other databases. The CSV has one row for each pin, with its interface, direction, edge,
layer, order along the edge and position, and ``NAME_pins_summary.csv``
has one row for each run of an interface along an edge. Positions are the
pin centres in um from the die's lower left corner, and the order runs west
to east on the north and south edges and south to north on the others. A
pin that lies on no edge, or whose name belongs to no interface, stops the
script with an error. The tables below are the summaries that the script
wrote in the pin-order run, so they must be generated again whenever a
floorplan changes.

The stop (signed-off stop) is 129.438 x 87.480 um. Its signal pins are
0.024 um wide.

============  ====  =====  =====  ===================  ===============================================
Interface     Pins  Edge   Layer  Span (um)            First to last
============  ====  =====  =====  ===================  ===============================================
client write  135   north  M5     x 1.548 to 59.436    ``client_wr_valid`` to ``client_wr_data[127]``
client read   138   north  M5     x 65.724 to 124.908  ``client_rd_valid`` to ``client_rsp_data[127]``
ring in       160   west   M4     y 42.588 to 73.116   ``ring_in_flit[0]`` to ``ring_in_flit[159]``
ring out      160   east   M4     y 42.588 to 73.116   ``ring_out_flit[0]`` to ``ring_out_flit[159]``
config        79    south  M5     x 1.548 to 61.452    ``cfg_req_valid`` to ``cfg_rsp_rdata[31]``
clock         1     south  M5     x 64.716             ``clk``
reset         1     south  M5     x 66.732             ``rst_n``
identity      3     south  M5     x 68.460 to 71.916   ``stop_id[0]`` to ``stop_id[2]``
MBIST         14    south  M5     x 73.644 to 96.108   ``bist_mode`` to ``bist_cmd_expect``
scan          18    south  M5     x 97.836 to 127.212  ``scan_mode`` to ``scan_out[7]``
============  ====  =====  =====  ===================  ===============================================

Ring bit n enters and leaves at the same height, so the wires between
neighbouring stops run straight across the channel. The stop's supply pins
are its 16 VDD and 16 VSS straps on M6, across its whole width.

The top (ninth pass) is 1,123.794 x 102.600 um. Its client pins lie on the
north edge, on M5, each one right above the stop pin that its net reaches
and at that pin's x plus the stop's origin. The pin-order run found exactly
that offset for every client pin. Each stop's pins are in the stop's order,
with the bits of that stop (for example ``client_wr_data[255:128]`` for
stop 1).

====  ===========================  ===========================
Stop  Client write, 135 pins (um)  Client read, 138 pins (um)
====  ===========================  ===========================
0     x 11.484 to 69.372           x 75.660 to 134.844
1     x 144.972 to 202.860         x 209.148 to 268.332
2     x 278.460 to 336.348         x 342.636 to 401.820
3     x 411.948 to 469.836         x 476.124 to 535.308
4     x 545.436 to 603.324         x 609.612 to 668.796
5     x 678.924 to 736.812         x 743.100 to 802.284
6     x 812.412 to 870.300         x 876.588 to 935.772
7     x 945.900 to 1,003.788       x 1,010.076 to 1,069.260
====  ===========================  ===========================

The other 492 signal pins leave the south edge of the east block on M5,
one every 0.096 um.

=============  ====  ========================  ===========================================
Interface      Pins  x (um)                    First to last
=============  ====  ========================  ===========================================
scan           138   1,075.644 to 1,088.796    ``scan_in[0]`` to ``scan_mode``
MBIST          1     1,088.892                 ``bist_mode``
reset          1     1,088.988                 ``rst_n``
clock          1     1,089.084                 ``clk``
NoC out        133   1,089.180 to 1,101.852    ``noc_out_ready`` to ``noc_out_data[127]``
NoC in         133   1,101.948 to 1,114.620    ``noc_in_valid`` to ``noc_in_data[127]``
register       83    1,114.716 to 1,122.588    ``reg_req`` to ``reg_rdata[31]``
reset          1     1,122.684                 ``ctl_rst_n``
clock          1     1,122.780                 ``ctl_clk``
=============  ====  ========================  ===========================================

The scan group runs ``scan_in[0]`` to ``scan_in[67]``, ``scan_out[0]`` to
``scan_out[67]``, ``scan_en`` and ``scan_mode``. The top's supply pins are
on M9 (see Power).

Clocks
------

=========  ============  ==========  ===========================================
Clock      func, mbist   shift       Reaches
=========  ============  ==========  ===========================================
clk        1.0 GHz       100 MHz     every stop and the top's core logic
ctl_clk    200 MHz       100 MHz     the register bridge's port side
=========  ============  ==========  ===========================================

``ctl_clk`` is asynchronous to ``clk`` in ``func`` and ``mbist`` and runs in
phase with it in ``shift``. Inside the top, ``clk`` runs along the south
strip to a tap under each stop's ``clk`` pin, and ``ctl_clk`` reaches only
the register bridge.

The insertion delay below is the mean clock arrival at the registers behind
the level's clock pin, and the skew is the farthest port register from that
mean, both as the sign-off's clocks check reads them in ``func`` (``mbist``
reads the same).

=====  ========  ========  ==============  =============  =======  ================
Level  Clock     Corner    Insertion (ps)  Port register  Limit    Run
                                           skew (ps)      (ps)
=====  ========  ========  ==============  =============  =======  ================
stop   clk       slow      302.0           33.6           50       signed-off stop
stop   clk       typical   216.8           29.5           50       signed-off stop
stop   clk       fast      169.6           27.1           50       signed-off stop
top    clk       slow      1,170.0         10.2           50       ninth pass
top    clk       typical   921.0           8.2            50       ninth pass
top    clk       fast      774.1           5.2            50       ninth pass
top    ctl_clk   slow      78.0            1.4            250      ninth pass
top    ctl_clk   typical   56.1            1.1            250      ninth pass
top    ctl_clk   fast      43.8            1.1            250      ninth pass
=====  ========  ========  ==============  =============  =======  ================

Figures that those two records leave out were read from their sign-off
reports in the pin-order run. In ``shift`` the top's ``clk`` port registers
lie 68.1, 72.0 and 74.0 ps from the mean, against 500 ps (ninth pass). The
clock-pin slew at the typical corner is 41.4 ps in the stop (signed-off
stop) and 47.3 ps in the top (ninth pass), against 60 ps. The stop's own
latency files give 239.4, 179.2 and 145.2 ps at the slow, typical and fast
corners, 24 to 63 ps below the sign-off's reading, for a reason not yet
found (pin-order run).

Across the two levels, the project's port-clock check found stop 2's client
port registers 61.9 ps (slow) and 67.7 ps (fast) off the ring's mean in
``func`` and ``mbist``, against 50 ps (ninth pass).

Resets
------

Both resets are active low and asynchronous at the pins. Each one enters a
two-flop synchronizer in every domain that it resets (one in each stop and
one in the top for ``rst_n``, one in the register bridge for
``ctl_rst_n``), so it is synchronized on assertion as well as release. The
first edge after the synchronizer's output falls clears every ready and
valid output of the domain, and the next edge clears the logic behind them,
so no port completes a transfer while its logic is in reset. Both steps
release on the same edge. The specification, section Resets, gives the
behaviour of each reset alone and derives the minimum lengths.

=========  ==============================  ==========================================
Reset      Minimum length                  Edges it must cover
=========  ==============================  ==========================================
rst_n      6 cycles of ``clk``, 6 ns       return path (3), spread between synchronizers (2), arrival edge
ctl_rst_n  4 cycles of ``ctl_clk``, 20 ns  synchronizer (2), port stage, core stage
=========  ==============================  ==========================================

In ``shift`` both clocks run at 100 MHz, so the same lengths last 60 ns
and 40 ns. A clock must run while its reset is low, since the reset acts only
through clock edges, and the two resets may be released in either order.
The bench applies each reset at exactly these lengths, alone and together,
and ``make reset-spread`` applies ``rst_n`` at its minimum length with the
synchronizers taking it on different edges.
Inside the block, ``rst_n`` must reach all nine synchronizers within
1,000 ps of its pin, and ``ctl_rst_n`` its synchronizer within the same
bound, with no hold check (``flow/sdc/hwq_ring_ports.sdc``). Reads in flight
at a ``rst_n`` get no response, and a register write pending at a
``ctl_rst_n`` alone can be performed twice.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, always on. The stop builds
its grid up to M6 (``flow/stop/pdn.tcl``) and its M6 straps (0.288 um wide,
a VDD and VSS pair every 5.4 um) are its supply pins. The top
(``flow/ring/pdn.tcl``) reads those straps from the stop's abstract and
lays over them:

* upright M7 straps over each stop, 0.544 um wide, a pair every 5.4 um,
  joining the stop's M6 to M8;
* M8 pairs, 1.6 um wide with 1.1 um between them, centred on the stops' M6
  pairs at their pitch across the whole die, and joined to the top's own M5
  straps by via stacks;
* two 2 um M9 straps, 1.2 um apart, over each column of bumps, joined to
  M8.

The top's supply pins are 4 x 4 um squares on M9, one under each bump
position, and the chip's bump map must put a bump of the right net on each
of them. The flow sets these positions (``flow/ring/pdn.tcl``), and the
pin-order run read them from the ninth pass's database.

=====  ====  ========================  ==============
Net    Pins  Bump x (um)               Rows y (um)
=====  ====  ========================  ==============
VDD    42    27 + 54 n, n = 0 to 20    24.3 and 72.9
VSS    40    54 + 54 n, n = 0 to 19    24.3 and 72.9
=====  ====  ========================  ==============

The static drop allowed on each rail is 3% of the supply. The drops of the
two levels add, so the stop takes 0.75%, counted from its M6 pins, and the
top 2.25%, counted from the bumps. The chip's own drop up
to the bumps is outside this budget. The figures rest on 1.5 mW for each
register file, which is an estimate.

=====================  ======  ======  ======  ============================
Level                  Share   VDD     VSS     Run
=====================  ======  ======  ======  ============================
stop                   0.75%   0.31%   0.38%   signed-off stop
top                    2.25%   1.75%   1.89%   ninth pass
summed                 3%      2.06%   2.27%   ninth pass, project checks
=====================  ======  ======  ======  ============================

The top's worst drops lie inside stops 1 (VDD) and 0 (VSS) (ninth pass).
The power on the sustained workload at the typical corner is 27.0 mW for a stop
(signed-off stop) and 224.1 mW for the whole block (ninth pass), both
estimates for the same reason.

Test access
-----------

``bist_mode`` and ``scan_mode`` are static. They must be set before the
clocks start in a mode and held until the mode ends.

=======  ===========  =========  ========  ====================================
Mode     scan_mode    bist_mode  scan_en   Clocks
=======  ===========  =========  ========  ====================================
func     0            0          0         1.0 GHz and 200 MHz
mbist    0            1          0         1.0 GHz and 200 MHz
shift    1            0          1         both 100 MHz, in phase
=======  ===========  =========  ========  ====================================

Scan is mux-D, and ``scan_mode`` opens every clock gate. The chains map to
the bits of ``scan_in`` and ``scan_out`` as below, and the polarity is that
of a chain's ``scan_out`` against its ``scan_in``.

=====================  ======  ==========  =============  ==========
Ports                  Chains  Flops each  Polarity       Run
=====================  ======  ==========  =============  ==========
``[8s+7:8s]``, stop s  64      601         inverting      ninth pass
``[64]``               1       698         not inverting  ninth pass
``[65]``, ``[66]``     2       698         not inverting  ninth pass
``[67]``               1       696         not inverting  ninth pass
=====================  ======  ==========  =============  ==========

Chain 64 starts with the 56 flops on ``ctl_clk`` and passes to those on
``clk`` through a lockup latch (``scan_lockup_64``). No other chain changes
clock, and no chain ends on a synchronizer's first stage. The stop's three
reset synchronizer flops stay off its chains. Each ``scan_out`` pin leaves
an AND gate with ``scan_en``, so the outputs are low unless the chains are
shifting. The chain order is in the netlists only, since no scan definition
file is written yet. A scan shift through every chain passed on the ninth
pass's netlists (68 chains), and again on the signed-off stop alone
(8 chains of 601, pin-order run).

MBIST runs March C- at speed on all 64 register files at once. It is
started and read through the register port on ``ctl_clk`` (Hardware queue
ring: interface, section Register map):

1. Set ``bist_mode`` high before the clocks start.
2. Write 1 to MBIST_CONTROL bit 0 (``reg_addr`` 0x9000).
3. Read MBIST_CONTROL until done (bit 2) is set. Bits 27 to 16 give the run's
   length in ``clk`` cycles.
4. Read BIST_STATUS of each stop (``reg_addr`` 0x0204 + 0x1000 s). Bit
   2 x bank + half is set for each failing macro, where half 0 holds bits
   63:0 of an entry and half 1 bits 127:64.

A start written while ``bist_mode`` is low or while a run is busy is
ignored. A run takes 1,286 cycles, in the bench and at gate level on the
ninth pass's netlists. Queue contents are undefined after a run, so software
must reset the tables before traffic.

Register file model
-------------------

The register file ``fakeregfile_128x64`` has one typical view in the kit
(218 ps from clock to output) and no layout. The constraints derate its
delays by 10%, where other cells get 5%, and every figure that rests on it
is an estimate. That covers the SRAM slack below, the power and the static
drop above, and the timing of every path into or out of a macro.

===========================  =============  ============  ==========================
Setup slack, slow corner     func           mbist         Run
===========================  =============  ============  ==========================
into the macros, stop alone  68.2 ps        186.8 ps      signed-off stop, pin-order
                                                          run
into the macros, flat        82.1 ps        189.2 ps      ninth pass
===========================  =============  ============  ==========================

The specification's floor is 50 ps on every functional SRAM path. The flat
figure was measured on the stop before its long-wire buffer, so it is not
yet known for the signed-off stop inside a top.

Port budgets
------------

The stop is signed off against the port budgets of the specification
(Hardware queue ring: specification, section Port budgets). Every input and output delay counts from the clock
arrival at one register of the stop, the one nearest the mean clock arrival
of its registers, which the sign-off's procedure ``at_mean_arrival`` picks on
the stop's own clock tree. ``scripts/stop_budgets.tcl`` checks that each of
the eight instances sees its pins inside those budgets in the flat design.
It reads the stop's SDC files for one mode in an OpenSTA run of the stop alone
and writes them out as read, so that each delay carries its reference
register. It then times the flat design at one corner with the inputs of the
flat timing check and takes these figures at every pin of ``u_stop0`` to
``u_stop7``, each counted from the same reference register in that
instance:

==========  ========================================================  ===========================
Pin, side   Flat figure                                               Outside the budget when
==========  ========================================================  ===========================
input max   latest ``clk`` arrival at the cell that drives the pin,   above the max input delay
            less the late arrival at the reference register
input min   earliest arrival there, less the early reference arrival  below the min input delay
output max  period plus the early reference arrival, less the setup   above the max output delay
            uncertainty and the earliest required time at the cells
            that the pin drives
output min  late reference arrival plus the hold uncertainty, less    below the min output delay
            the latest hold requirement at those cells
==========  ========================================================  ===========================

The figures are thus the input and output delays that the top really
presents, and they compare directly with the stop's SDC. OpenSTA gives no
arrival at a hierarchical pin, so the figures are taken at the nearest cells
on the far side of the pin. With SPEF, the wire between those cells and the
stop pin counts in neither figure. A port group is a bus or a single port
(``ring_in_flit``, ``cfg_req_valid``). Pins held constant by case analysis or
a tie cell, pins behind which nothing is timed (the top's false path through
the stops' ``scan_in`` pins in ``func`` and ``mbist``), pins without a
``clk`` arrival and the asynchronous ``rst_n`` are counted and named for
each group as not judged, never as passing. An input that arrives late on
paths that the top gives more than one cycle (the configuration requests'
multicycle of 2) is judged against its budget plus those cycles.

The project checks run it in every mode, at the slow and then the fast
corner. One run of the final netlists looks like this::

   scripts/stop_budgets.tcl -mode func -corner slow \
     -ring build/signoff/hwq_ring/layout/final.v \
     -stop build/signoff/hwq_stop/layout/final.v \
     -ring_spef build/signoff/hwq_ring/parasitics/SS.spef \
     -stop_spef build/signoff/hwq_stop/parasitics/SS.spef

It takes the options of the flat timing check and a few of its own.
``-budget_sdc FILE`` reads the budgets from an SDC written by ``write_sdc``
(the stop's SDC view ``build/stop/views/hwq_stop_MODE.sdc``, for example)
instead of the run of the stop alone. ``-override GROUP=PS`` replaces a
group's max delay, to see the check fail. ``-worst N`` sets how many pins
are listed for each instance and group outside its budget (3), and
``-out DIR`` the output folder (``build/budgets``). It exits with 1 on any
pin outside its budget, and on an SDC line that it cannot read, a stop pin
without a budget or a budget without a pin.

Each run writes ``stop_budgets_MODE_CORNER.csv``, with one row for each
group and side: the budget, the worst slack against it in each instance,
the derived figure and a note. It also writes ``hwq_stop_MODE_budget.sdc``,
the derived budgets as the stop's own constraints. For each group this file
gives the worst figure of the eight instances over the corners run with the
same inputs, max figures rounded up and min figures down to 0.1 ps, and it
keeps the signed-off budget, with a comment, for a group that has no flat
figure. It has the form of ``flow/sdc/hwq_stop_ports.sdc`` and takes its
place: a stop timed or rebuilt against the context that this top gives it
reads the mode's SDC, in ``func`` and ``mbist`` the mission SDC, and then
the generated file. The stop alone in ``func``, for example::

   scripts/sram_slack.tcl -mode func -corner slow \
     -stop build/signoff/hwq_stop/layout/final.v \
     -stop_spef build/signoff/hwq_stop/parasitics/SS.spef \
     -sdc flow/sdc/hwq_stop_func.sdc -sdc flow/sdc/hwq_stop_mission.sdc \
     -sdc build/budgets/hwq_stop_func_budget.sdc

A derived min delay below 0 ps tightens the stop's hold budget and a derived
max delay above the signed-off one tightens its setup budget, so such a
group needs the stop to be repaired against the generated file, or the top
against the stop's budget. The generated files stay in the build folder
and are made again by every run. No run on both levels' final netlists
has been made yet. The development runs on synthesized netlists, without
parasitics and with ideal clocks, are in the run record Stop port budgets
against the flat design.

Open items
----------

The top's misses stand in ``signoff/pending``, each with its figure, and
the run records give their diagnosis.

* The top has not been built to GDS on the signed-off stop. On that stop it
  has reached global route twice: setup -93.4 ps in the eleventh pass, and
  +0.2 ps with hold met in the twelfth, whose flow adds the north band of
  client port buffers, clocks held to M5 to M7 and a reset trunk (run record
  Twelfth pass: the top with a north band of port buffers and planned clock
  layers). The figures below are the ninth pass's until the twelfth pass has
  been signed off.
* Top setup at the slow corner misses by 195.8 ps from
  ``u_reg_bridge.settle[3]`` into ``u_cfg_bus.stop_select[2]``, and output
  hold at the fast corner by 7.7 ps at stop 2's ``client_rsp_data`` (ninth
  pass). Flat, setup misses by 196.8 ps and hold by 36.9 ps, at
  ``client_rsp_ready[7]`` into stop 7 (ninth pass).
* The top leaves 3 router violations at x = 1,113.3 um among the NoC port
  cells, two of them shorts, which LVS also reports (ninth pass). The
  thirteenth pass's flow keeps cells from under the power straps' via stacks
  there and meets the NoC inputs' hold with delay cells; it has been run on
  probes only (run record Thirteenth pass: the NoC port corner, scan
  repeaters and the stop ECOs' client windows).
* 14 pins are over the 320 ps slew limit at the slow corner, and the 2,184
  client ports have no buffer, since they abut the stop pins (ninth pass).
  The twelfth pass's flow gives every client port a buffer in the north
  band, which costs about 25 ps of the stop's client margin.
* Sign-off counts those 2,184 client nets as having no parasitics, because
  they have no wire at the top (ninth pass). With the band every client net
  has a wire, and the check is to be run again on the twelfth pass.
* Stop 2's client port registers lie too far from the ring's mean clock
  arrival (see Clocks).
* Flat, ``rst_n`` reached stop 0's synchronizer 55.8 ps after its
  1,000 ps bound in the eighth pass (run record Top eighth pass: MBIST setup repair, and a
  post-route ECO with repair on the routed wires). The ninth pass's record
  gives no flat figure for it.
* The difference between the stop's latency files and the sign-off's mean
  clock arrival has not been explained (see Clocks).
* No scan definition file is written for either level.
