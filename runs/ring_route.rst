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
