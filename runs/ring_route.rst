Top first full pass: placement to GDS on the rebuilt stop's views
=================================================================

``make ring-final`` from the floorplan, on the rebuilt stop's views (LEF
unchanged, Liberty and mean latency 239.6 ps at the slow corner), with the
RTL frozen at 9d84c93 and the flow of runs/ring_stop_view.rst. The stages ran
at 4 threads and detailed route at 12.

========================  ===============  ===============  ==============================
Stage                     Setup WNS, slow  Hold WNS, fast   Notes
========================  ===============  ===============  ==============================
placement                 -35.9 ps         (ideal clocks)   placement wire estimates
clock tree                -328.2 ps        -109.9 ps        before repair
clock tree repair         -162.3 ps        -19.5 ps         1,996 hold buffers, client pins left out
global route              -269.6 ps        -11.8 ps         no overflow
global route repair       -171.5 ps        -11.8 ps         72 slew buffers, 35 hold buffers
========================  ===============  ===============  ==============================

Placement kept the gateway in the east block (10,903 cells east of
x = 1,050 um, about 1,500 in the strip between 850 and 1,050 um), unlike the
tries with a fence in the middle of the strip (runs/ring_stop_view.rst).

Clock tree: the taps lay within 644 to 656 ps, the stops' registers at
888.3 ps on average, and the top's register groups within 874.8 and 901.6 ps
(mean of all top registers 898.5 ps). The east group (1,956 registers) hung on
``clktrunk_c3``, 139 um away, at 901.6 ps with no delay buffer; the nearer
``clktrunk_tap7`` and the trunk's root were tried first and measured too
late and too early. Inside the east group the plain branch got 3 delay
buffers and each clock gate branch one, up to the latest branch.

Global route finished with no overflow: M2 46%, M4 44%, M6 25%, M7 1.2%.
After repair the setup misses were two kinds of path, both about 1,000 um of
strip in one cycle:

* configuration answers from stop 0 into the answer register in the east
  block (``u_cfg_bus.req_wdata``, -169.7 ps), and
* ``scan_out[1]`` in ``func`` from stop 0's last scan flop to the east pins
  (-171.5 ps), against the 100 ps that the specification's scan budget gives
  outside in the functional modes.

The stage's 20 ps gate now warns instead of stopping, for this first pass to
GDS; both misses stand in sign-off.

Detailed route
--------------

The first detailed route, uncapped at 12 threads, went down steadily and
then stalled::

   iteration   0      1     2    3    4    5    6    7    8    9   10   11   12   13   14   15   16   17
   violations  10248  3089  2654 947  596  522  482  479  430  255  172  164  148  136  126  114  898  315

The first iterations took 10, 5 and 4 minutes, the later ones 2 to 4, and the
17th and 18th about 10 each. At 80 minutes, with 315 violations, it was
stopped, since the rest of the pass (fill, GDS, views, sign-off) could not
have followed in the session. The remaining violations were spread over M2
to M4 (short, end-of-line keep-out, spacing and cut spacing), and no report
of their places was written, because the router writes it only at its end.
For this first pass the router now stops after 8 iterations and the
database goes on with what remains.

Capped route, final stage and GDS
---------------------------------

With the cap, detailed route ended after 8 iterations (36 minutes) with 479
violations. The final stage found no antenna violation (the kit has none),
placed 510,087 fillers in three flavours, renamed the 332 nets that shared a
name with an instance, and wrote the database, DEF and netlist; the GDS merges
the stop's GDS into each of the eight stop cells. Utilization of the top's
rows: 82% with fill. ``make ring-views`` wrote the Liberty and SPEF views per
corner and one SDC per mode. ``runs/hwq_ring.png`` is drawn from this final
DEF (``scripts/ring_png.py``).

Sign-off of the top
-------------------

``signoff run signoff/hwq_ring.toml -j 12 --record`` on the final database,
after the configuration gained the scan ``[[inserted]]`` entry, the lockup
latch's ``[[allow]]`` entry and the ``[[crossing]]`` entries of the resets and
the register bridge (a first try without them failed structure, equiv, rtl
and crossings on those alone):

==============  ======  ===========================================================
Check           Result  Figure and cause
==============  ======  ===========================================================
slack           FAIL    func setup -265.6 ps (configuration answers from stop 0),
                        scan_out in func -242 ps, mbist setup -727 ps (core reset
                        into the MBIST command register mid-strip), client hold
                        down to -36.5 ps at the fast corner
electrical      FAIL    152 pins over 320 ps at the slow corner (worst 537 ps),
                        2,184 client ports without a buffer (abutted by the plan)
parasitics      FAIL    the same 2,184 client nets: no wire at the top, so no
                        extracted parasitics
routing, lvs    FAIL    479 router violations and 40 shorts at the east block's
                        pin wall (x = 1,113 to 1,117 um), from the capped route
ir              FAIL    VDD 2.31%, VSS 2.71% against 2.25%, over stops 0 and 1
clocks          FAIL    port register skew 50.5 ps against 50 ps (4 of 269), one
                        clock pin at 60.7 ps against 60 ps at the typical corner
==============  ======  ===========================================================

Lock, size, structure, design, equivalence, RTL, placement, grid, crossings,
bench, macros, coverage, gate simulation, power, exceptions, constrained and
sdc passed.

Project checks on the final netlists
------------------------------------

Run one by one, in parallel, on the sign-off outputs of both levels (the
netlists in ``layout/final.v`` and the SPEF of each corner):

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
flat timing, func, slow                setup -269.2 ps (135 endpoints),
                                       hold -31.0 ps (468)
flat timing, func, fast                setup +25.9 ps, hold -48.2 ps (2,028)
flat timing, mbist, slow               setup -728.0 ps (139), hold -31.0 ps
flat timing, mbist, fast               setup -242.6 ps (1), hold -48.2 ps
flat timing, shift, slow               setup -38.9 ps (1), hold -813.7 ps (187)
flat timing, shift, fast               hold -580.1 ps (1,629)
SRAM slack, stop alone, func           FAIL: read address 13.4 ps, floor 50 ps
SRAM slack, stop alone, mbist          PASS: in 188.6 ps, out 742.7 ps
SRAM slack, flat, func                 FAIL: read address 19.5 ps, 56 of 64
                                       macros under 50 ps
SRAM slack, flat, mbist                PASS: in 188.5 ps, out 749.7 ps
scan paths proof on the stop           PASS
gate-level MBIST, both levels          PASS: 1,286 cycles, all 64 macros; the
                                       injected fault alone flagged
scan shift, final netlists             PASS: 68 top chains, 8 stop chains
SLVT share, cells                      PASS: stop 11.0%, top 19.6%, all 11.7%
summed static IR, both levels          FAIL: VDD 2.64%, VSS 3.12% (3% bar)
port register clock arrival, flat      FAIL in func and mbist at the slow
                                       corner: 58.0 ps off the mean at stop
                                       0's answer register (50 ps bar); PASS
                                       at the fast corner and in shift
clock-pin slew                         NOT CONSTRAINED: the SDC sets no clock
                                       path slew limit
=====================================  ==========================================

The setup misses are the strip's single-cycle paths of about 1,000 um named
above. The hold misses in func and mbist are the client ports. In shift, the
worst hold paths run from the register bridge's ctl_clk request level into
its clk synchronizer: the shift constraints clock both domains from the
tester and carry no exception for the bridge's crossing, so flat timing
checks it as a synchronous path. The flat run reads every net annotated
except the 2,184 client nets, which it accepts as joins of a top port to the
stop pin beneath it.

The read address into each register file misses the 50 ps floor in func in
the stop alone too (13.4 to 96.3 ps): the queue table's pointer and size
registers feed the read address, and the macro's clock runs about 80 ps
ahead of the registers (see the specification, SRAM paths).
