Top global route, first attempt
===============================

The first global route of ``hwq_ring`` started from the repaired clock tree
database (``cts_repair.odb``) with signals on M2 to M7, clocks on M4 to M7 and
the platform's 25% adjustment on every layer. The initial pass left overflow,
and the router went on to its extra iterations::

   [INFO GRT-0019] Found 585 clock nets.
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 33/50

Each iteration took longer than the one before it, up to about 50 s, and the
router prints no overflow figure between iterations. We stopped the run after
33 iterations (about 17 minutes), so no congestion report was written and the
cause has not been read yet.

The likely places are the east end of the south strip, where the return
path (160 bits), the 64 stop scan chains, the configuration bus and the MBIST
broadcast all leave the east block, and the east block itself, which has the
492 south pins on 47 um of edge and most of the 2,001 hold buffers. The stage
now routes with ``-allow_congestion``, so that it always writes the map, and
stops before repair when the map is not empty. No timing or
overflow figure from global route exists yet, and detailed route, fill, GDS
and the hand-off views were not run.

Top global route: congestion at the east end of the strip
=========================================================

Reading the map
---------------

We routed the repaired clock tree database once more with
``-allow_congestion`` and a bounded iteration count. The first try, with five
extra iterations, showed why the stopped run never ended. Every time the
iterations finish with overflow, the router drops the non-default rule of one
clock net and starts them again::

   [INFO GRT-0102] Start extra iteration 4/5
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_gateway.u_egress.g_queue\[2\].pointer_clk
   [INFO GRT-0102] Start extra iteration 1/5

The clock tree leaves such a rule on 124 nets, so the loop can run for hours.
Of the eleven nets that it dropped in six minutes, nine were gateway clocks in
the east block and two belonged to the register group beside stop 7, which
already pointed at the east end. We stopped that try and routed a
copy with the rules removed and three iterations, which took 37 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              685795        334215           48.73%             5 /  1 / 2409
   M3              846796        102911           12.15%             1 /  6 / 829
   M4              652811        312161           47.82%             5 /  1 / 3025
   M5              626092         38055            6.08%             1 /  3 / 159
   M6              445258        164944           37.04%             4 /  0 / 897
   M7              443551          6323            1.43%             0 /  0 /  0
   Total          3700303        958609           25.91%            16 / 11 / 7319

We binned the congestion report by position (0.57 um cells). All of the
overflow lies between x = 1,000 and 1,100 um. The east block itself has 32.
The south strip from x = 1,030 um to the east block's west edge
(1,073.8 um) has 3,056 of horizontal overflow, and the rest (3,248 horizontal
and 906 vertical) is wire that the router pushed over stop 7, where the
abstract leaves no capacity on M2 to M6, up to y = 45 um.

Cause
-----

The strip under stop 7 is the one place that every bus from the east block to
the stops must cross. Counted from the port widths, that is the return path
(160), the eight stops' configuration responses, which are ORed only in the
east block (8 x 33), the configuration request (46), the scan chains of stops
0 to 6 and part of stop 7 (about 120), the MBIST command and the test controls,
about 620 wires in all. The strip's horizontal capacity there is about 24
tracks per routing cell after the 25% adjustment, or about 650 over its
height. The placement then filled the same stretch with gateway logic.

=================================  =========  =========  ===========
Region (placed database)           Cells      Area um2   Utilization
=================================  =========  =========  ===========
east block (x >= 1,073.8 um)       10,922     1,540.4    30%
strip, x = 1,000 to 1,073.8 um     3,158      449.2      42%
=================================  =========  =========  ===========

The strip cells there are 350 gateway registers, 73 hold buffers and about
2,400 unnamed gates of the flattened top. Their local nets and pins take M2
and part of M4 from the buses. The east block, at 30%, had room for them. The
pin wall under the east block, the M7 via-stack bars over the stops and the
power grid did not show in the map: M7 is 1.4% used, and the east block's
492 pins left 32 of overflow.

Fixes
-----

Two changes answered this. The floorplan now cuts the strip's rows from 6 um
east of stop 7's ``clk`` pin (x = 1,015.1 um) to the east block, so no cell is
placed there, and its M2 carries no rails. Global placement moves the gateway
logic back into the east block. Stop 7's clock tap stays west of the cut. The
middle of the cut lies about 29 um from the nearest row, which is beyond the
legalizer's default reach, so every ``detailed_placement`` of the top now
allows 40 um. Second, the route keeps the kit's 25% adjustment on M2 only.
M4 and M6 get 10%, because the strip's buses run straight and need little pin
access there, and the vertical layers 15%.

Two tries failed on the way. A placement blockage over the same stretch made
global placement take its area off every fence as well::

   [INFO GPL-0033] ---- Initialize Nesterov Region: broadcast
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The first row cut, without the wider displacement, stopped in repair::

   [INFO DPL-0035]  wire20186
   [ERROR DPL-0036] Detailed placement failed.

The new adjustments alone, routed on the old placement with ten iterations,
cut the overflow from 7,319 to 1,505, and 1,297 of it stayed at x = 1,050 to
1,100 um. The adjustments are not enough without the cut.

The iteration count of the stage is now 10. With the congestion removed the
NDR loop does not start, and with congestion left the stage stops within
minutes and writes the map.

Stop timing view during the rerun
---------------------------------

Between the first map and the rerun, the stop's flow wrote a new final
database and Liberty views, and the make file then read the stop's slow view
instead of treating the stops as black boxes. The rerun from the floorplan
with the cut rows therefore timed paths into the stops for the first time.
Placement missed by 1,259.6 ps on the scan inputs, which reach the stops over
about 1,100 um of unbuffered wire::

   1  170.4   58.4   45.6  156.1 ^ input16804/Y (BUFx24_ASAP7_75t_SL)
             5978.7 1981.2 2137.2 ^ u_stop0/scan_in[3] (hwq_stop)
                            -1259.6   slack (VIOLATED)

The clock tree took the stop's insertion delay from the view (208.7 ps
instead of the estimated 304 ps), so the top's registers arrived about 200 ps
late, and hold repair stopped at its buffer limit::

   ring: mean register arrival 1055.7 ps against 857.8 ps for the stops' registers
   [INFO RSZ-0032] Inserted 3962 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Neither has to do with the congestion. To compare with the earlier runs we
reran from placement with the stops as black boxes (``RING_STOP_LIB`` set
empty on the make command line).

Result
------

The rerun from placement (``make ring-route RING_STOP_LIB=``) routed without
overflow in five extra iterations and 26 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              689683        303840           44.06%             0 /  0 /  0
   M4              733522        337408           46.00%             0 /  0 /  0
   M6              586600        193328           32.96%             0 /  0 /  0
   Total          4217234        978505           23.20%             0 /  0 /  0
   ring: after global route, setup -116.8 ps, hold -0.2 ps
   ring: after repair, setup wns -28.6 ps, tns -305.1 ps, hold -1.7 ps

The incremental route after repair left no overflow either. The stage then
stopped at its 20 ps gate, so detailed route was not started.

=================================  ============  ============  ============
Figure (slow and fast corners)     Before        Adjustments   Cut rows and
                                                 only          adjustments
=================================  ============  ============  ============
overflow, total                    7,319         1,505         0
overflow M2 / M4 / M6              2,409 /       742 / 486 /   0
                                   3,025 / 897   213
setup WNS after CTS repair (ps)    -10.8         -10.8         -108.6
hold buffers from CTS repair       2,001         2,001         2,625
setup WNS after global route (ps)  -191.4        -113.4        -116.8
setup WNS after repair (ps)        not run       not run       -28.6
hold WNS after repair (ps)         not run       not run       -1.7
=================================  ============  ============  ============

The first two columns share the old clock tree database and stop before
repair. The new placement put more of the gateway in the east block, and the
clock tree came out worse on it: the skew is 254.9 ps, 2,625 hold buffers were
needed, and setup after the tree misses by 108.6 ps on ``noc_in_data`` into
``u_gateway.in_data`` (the gated input register of the clock tree record).
After global route and repair the worst setup path is
``u_gateway.u_station.ring_out_flit`` (-28.6 ps), and hold misses by 1.7 ps on
``noc_in_data[19]``. The core reset to ``u_return2.local_rst_n`` missed by
167.1 ps at placement, against 35.2 ps before. Its route crosses the cut, where
no repeater can stand, which is the likely reason, but we have not checked the
repeater positions.

Not checked
-----------

The congestion is solved only with the stops as black boxes. With the stop's
Liberty view the flow does not reach global route yet (see above). The setup
gate and the maximum slew (four pins up to 399 ps against 320 ps) are still
missed, and detailed route, fill, GDS and the hand-off views were not run.
About 1,730 cells moved west of the cut, to x = 950 to 1,015 um, which routes
now but leaves little margin there.
