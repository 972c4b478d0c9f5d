Stop rebuilt: new grid, route margins and the chained ECO
=========================================================

The stop was built again from synthesis (``make stop-final stop-views``, 8
threads) with three changes to its flow: the grid of runs/stop_ir.rst (M5
every 4.05 um, the macros' grid with 1 um above them), repair at global route
with 50 ps of setup and 25 ps of slew in hand, and the ECO on the routed
database chained into the final stage.

=========================  ================  ================  ==========
Stage                      Setup WNS, slow   Hold WNS, fast    Cells
=========================  ================  ================  ==========
clock tree and repair      +4.6 ps           +9.9 ps           2,738 hold buffers, as before
global route, before fix   -158.6 ps         -9.9 ps
global route, repaired     +18.3 ps          +4.6 ps           70 slew buffers, 422 hold buffers
detailed route             -35.2 ps          -1.8 ps           0 violations after 36.7 min
ECO, before its reroute    met               met               35 cells changed
final                      -2.8 ps           +3.7 ps           28,651 cells, 59.1%
=========================  ================  ================  ==========

Global route kept no overflow. Detailed route again took the middle of the
band longest and came out 53 ps behind the global route's estimate, less
than the 50 ps margin covered: without the margin the route would have
missed by about 85 ps, as in runs/stop_route.rst.

The ECO resized 14 cells and added 5 slew and 16 hold buffers. Its first
version routed only the nets of changed cells and crashed; this one destroys
every signal wire and routes again along the updated guides. That took 5
iterations and about 31 minutes, clean. The reroute moved neighbouring wires
too, and the ECO's +setup on one queue-table count gate enable became
-2.8 ps. Thresholds in the final netlist: LVT 29.5%, RVT 59.4%, SLVT 11.0%.

Sign-off
--------

``signoff run signoff/hwq_stop.toml -j 8 --record`` on the final database:

==============  ======  ===========================================================
Check           Result  Figure and cause
==============  ======  ===========================================================
ir              PASS    the pending row was not needed any more: the grid change
                        holds both rails under the stop's 0.75%
slack           OPEN    setup -2.8 ps at one endpoint, hold +3.7 ps
electrical      OPEN    67 pins over 320 ps: 66 clock-gate test enables on the
                        ``scan_mode`` net, which case analysis holds constant in
                        every mode, so no repair touched it (worst 411 ps at the fast
                        corner); one ring register input (368 ps) and one gate
                        (322 ps) after the reroute
gatesim         FAIL    the new assertion of the configuration bus fired at the first
                        clock edge in the runs that start every register at one,
                        before the reset reached the bus
==============  ======  ===========================================================

Power was 26.7 mW. The other 23 checks passed, among them drc, lvs, routing,
equivalence, clocks, crossings, structure, sdc and the bench.

The assertion now holds from the first reset on: a flag that only the
assertion reads, which synthesis removes, and which starts at zero whatever
the power-up state. With Verilator's ``--x-initial unique`` and registers
started at one and at random, the ``registers`` and ``workload`` runs pass;
on the bus without its second select register the assertion still fails.

Next
----

The ``scan_mode`` net needs its buffer tree with the case lifted, as the top
does for its test inputs, and one more ECO round for the last two pins and
the 2.8 ps; both cost a reroute of about 35 minutes.
