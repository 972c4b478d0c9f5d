Stop: client input windows and a second ECO on the routed wires
==================================================================

The top's eighth pass missed setup by 97.9 ps at the client ports into the
stops, although the stop closed those ports with 6.3 ps at its own level
(runs/ring_pass8.rst). At the top, the ports count from a reference
register at the east end, and the 5% derate on both sides of about 1.2 ns
of clock latency takes about 105 ps of setup window, with no common-path
credit for a reference pin. The top's own sign-off read the loss at every
client input:

================  ===========  ===========  ======
Input             Stop alone   Top, SS      Loss
================  ===========  ===========  ======
client_rsp_ready  6.3 ps       -97.9 ps     104
client_wr_valid   28.6 ps      -83.2 ps     112
client_rd_valid   34.5 ps      -62.1 ps     97
client_rd_queue   61.9 ps      -36.7 ps     99
================  ===========  ===========  ======

Hold at the top's own sign-off passed at every client input (+10.5 to
+18.5 ps at the fast corner).

Cause in the stop
-----------------

The stop's stages had put the hold buffers of each client input ahead of
its fork, next to the port: ``client_wr_valid`` passed eight BUFx2 (about
240 ps at the slow corner) before it split between the head clock gate and
the late registers that needed the delay. So the early clock gate's path
paid for the hold of a late register. With the 430 hold buffers of the
client port chains taken out, a query of the stop's routed database gave
each client endpoint a window (setup at the slow corner plus hold at the
fast corner) of 211 ps or more, on parasitics that lacked the merged nets'
wires.

Fix
---

The first ECO (flow/stop/eco.tcl) now removes those buffers and repairs
with the top's window in the client budgets. The write channel and
``client_rsp_ready`` get 110 ps of setup and 90 ps of hold window, the read
request 60 and 60. Trials of the repair on the routed database, before any
reroute, chose the split:

=====================================  ====================================
Windows (write and rsp_ready; read)    After repair, before the reroute
=====================================  ====================================
120/100 for all, client hold first     hold 73.8 ps short at request_valid
110/90 for all                         hold 64.9 ps short at request_valid
110/90; 75/60                          hold 24.4 ps short (credits[2])
110/90; 60/60                          hold 22.2 ps short (tail_count[1])
110/90; 40/60                          hold 43.1 ps short (credits[2])
=====================================  ====================================

The read request's decode cannot hold both windows, so it keeps the 60 ps
hold window of the earlier ECOs.

After the first ECO's reroute (22 iterations, clean), the stop's sign-off
ended in SIGNOFF OPEN with 26 passed, but the split had gone the wrong way.
The merged nets had kept only their first extracted segment during the
repair, so the repair saw them short:

================  =====================  =====================
Input             Setup, SS (400 ps)     Hold, FF (0 ps)
================  =====================  =====================
client_rsp_ready  +54.2 ps               +130.0 ps
client_wr_valid   +79.9 ps               +126.2 ps
client_wr_queue   +108.3 ps              +102.9 ps
client_wr_data    +56.8 ps               +106.5 ps
client_rd_valid   +40.1 ps               +93.9 ps
client_rd_queue   -13.1 ps               +95.5 ps
================  =====================  =====================

Besides ``client_rd_queue`` into ``request_select[13]``, hold missed by
10.3 ps at two scan inputs and one slew pin stood at 361.9 ps
(``u_station.ring_out_flit[27]``).

A second ECO stage (flow/stop/route_eco.tcl, 5_4_route_eco.odb) now repairs
on those routed wires. It extracts them in a session of its own
(flow/stop/route_eco_extract.tcl), since OpenRCX in the router's session
breaks the router (runs/ring_pass8.rst). Then it repairs slew, setup by
sizing only, and hold inside the client windows, and routes every signal
net again. Three failures shaped it:

- the setup repair's buffering moves stopped on ``RSZ-0074`` (``Failed to
  build tree from global routes for pin 'hold9052/Y' ... found route to 1
  pins, expected 8``), also after a new global route, so it sizes only;
- the incremental global route ended on ``GRT-0116`` (congestion) after
  the 725 resized cells were legalized, so it runs with
  ``-allow_congestion``;
- a reroute of the changed cells' nets alone stopped at once on
  ``DRT-1231`` (``Pin u_queue_table.g_queue[0].handle_q[4]/SE does not
  have access point``), so every signal net is routed again, as in the
  first ECO.

Its repair resized 762 cells (489 up, 273 to a faster threshold). Setup at
the windows went from -72.9 ps to +10.0 ps, and the stop's worst setup and
hold at the normal budgets were +16.1 ps and +7.6 ps, before the reroute.
The hold repair added no buffer and left the write channel 12.1 ps short of
its 90 ps window (``tail_count[1]``).

Unchecked: the other attempts at an estimate for the merged nets. A
placement estimate of a single net (``est::estimate_parasitic_net``)
crashed in ``computeAverageCutResistance``. The routed design as the
parasitics source for the slew repair stopped on ``RSZ-0074``.

Result
------

The second ECO's reroute of all 29,581 signal nets ended clean after 30
iterations (19,216, 6,217, 6,461, 865 ... 1, 0). The full ``signoff`` run
of ``make signoff`` on the result passed slack in every mode and corner
(setup +18.6 ps, hold +8.2 ps) and failed only on the stale pending row for
it, so the row was removed. The run again with ``--record`` ended in
SIGNOFF OPEN with 26 passed, open only on electrical, which keeps its one
slew pin, 355.6 ps at ``u_station.ring_out_flit[27]`` (374.7 ps after the
third ECO).

==========================  ===============  ===============
Figure                      Third ECO        Second ECO now
==========================  ===============  ===============
setup, every mode           +6.3 ps          +18.6 ps
hold, every mode            -9.82 ps         +8.2 ps
client_rsp_ready setup      +6.3 ps          +114.0 ps
client_wr_valid setup       +28.6 ps         +130.4 ps
client_rd_valid setup       +34.5 ps         +67.7 ps
client_rd_queue setup       +61.9 ps         +64.7 ps
client inputs hold (FF)     not read         +78.5 ps or more
slew pins                   1 (374.7 ps)     1 (355.6 ps)
SRAM inputs, func           63.7 ps          76.5 ps
utilization                 59.9%            61%
power                       26.8 mW          27.0 mW
==========================  ===============  ===============

Setup and hold figures are the sign-off's at the slow and fast corners. The
SRAM figure is ``scripts/sram_slack.tcl`` on the stop alone (mbist 189.3 ps).
Clock-pin slew (41.5 ps), port register skew (33.9 ps), IR drop (VDD 0.31%,
VSS 0.37%), routing, DRC and LVS pass.

From the losses of the eighth pass, the top should now read about +10 ps at
``client_rsp_ready``, +18 ps at ``client_wr_valid``, -29 ps at
``client_rd_valid`` and -34 ps at ``client_rd_queue``. This is an estimate:
the top has not yet been built on this stop.

Flat timing with the eighth pass's top
--------------------------------------

The stop's pins and abstract did not change, so ``scripts/flat_timing.tcl``
was run in func on the eighth pass's top netlist and SPEF with the new
stop's netlist and SPEF inside. This is a what-if only: the top was not
rebuilt around this stop.

==================================  ==================  ==================
Flat, func                          Eighth pass         With the new stop
==================================  ==================  ==================
setup into the stops, SS            -95.1 ps (stop 1)   -52.4 ps (stop 1)
worst client path, SS               client_wr_valid[1]  client_rd_valid[1]
                                                        into client_rd_ready
hold into the stops, FF             -26.3 ps (stop 6)   -30.7 ps (stop 6)
hold endpoints missing, FF          638                 127
==================================  ==================  ==================

The write channel and ``client_rsp_ready`` left the ten worst setup paths,
and the read request now leads them. Flat timing takes about 120 ps of setup
window at stop 1 and about 110 ps of hold window at stops 6 and 7, against
its reference register in stop 0, more than the top's own sign-off takes
against the gateway's. That difference is the spread of the top's stop
taps (the project's port-clock check read stop 1's client registers 55.5 ps
off the mean in the eighth pass), so the rest of this window has to come
from the top's tree. The other flat misses are the top's own: -94.7 ps into
the gateway station and -55.8 ps from ``rst_n`` to stop 0.
