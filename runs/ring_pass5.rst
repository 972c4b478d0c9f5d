Top fifth pass: a denser trunk and leaf buffers at their sinks
===============================================================

Why the east group ends up late
-------------------------------

The fourth pass's routed database (337 violations, so close to its final
wires) was extracted with the kit's rules and compared, stage by stage, with
the tree stage's placement estimate and the global route's estimate. On the
clock path of ``u_gateway.in_data[24]`` at the slow corner:

==========================  =========  ============  ======
Stage (cell and its input   Placement  Global route  Routed
wire), ps
==========================  =========  ============  ======
``clktrunk_b1_repeater``    82.6       96.5          136.3
``clktrunk_b1``             87.0       101.9         140.5
``clktrunk_c3``             87.9       106.6         146.8
``clkgroup_east``           107.0      107.3         122.4
register clock pin          1,059.9    1,148.8       1,334.1
==========================  =========  ============  ======

The west branch's matching stages grew by 8 to 25 ps only. Each trunk net
carried about 280 um, almost all of it on M4 (``clktrunk_b1``: 262 um of M4,
64.1 fF, 6.8 kOhm extracted), so the routed trunk took far longer than its
estimate and the east side more than the west. Against the ring's mean,
measured as sign-off does (``::clock_arrival::measure``):

==================  ===============  ===============  ===============
Registers, slow     Tree stage       Global route     Routed
==================  ===============  ===============  ===============
NoC inputs, max     +26.7 ps         +47.7 ps         +67.4 ps
egress entries,     +52.8 ps         +68.5 ps         +79.6 ps
max
``u_return2``,      -14.9 ps         -70.5 ps         -156.1 ps
mean
==================  ===============  ===============  ===============

The clock pins over the slew limit came from the egress entries: placement
puts part of each entry's registers in the strip west of the east block
(x = 945 to 1,000 um), and the tree builder left their leaf buffers in the
block, about 100 um away, on leaf nets of 100 to 176 um with 5 to 8 sinks.

What changed
------------

- Trunk buffers stand at most 70 um apart (were 140): seven feed
  repeaters, three between the middle and each half's buffer, one between
  each half and each pair's buffer.
- After the tree builder, a leaf buffer more than 30 um from its sinks'
  centre moves there (21 moved, by 31 to 130 um), and a leaf whose sinks
  span more than 60 um gets a buffer for each 30 um cluster (3 leaves,
  7 buffers). Holding the builder's own clusters to 30 um
  (``-sink_clustering_max_diameter 30 -distance_between_buffers 60``) left
  the same 22 leaf nets over 60 um in a trial.
- The router gets 30 iterations (was 20).

On the fourth pass's placement, clock pins over 60 ps at the slow corner on
the placement estimate went from 107 (worst 188 ps) to 1 (an ICG, 73.7 ps).

A trial balance on global-route estimates
-----------------------------------------

The fourth pass's trend (the global route sees part of what routing adds)
suggested balancing once more after the global route. A trial on this
pass's repaired tree measured the stops and the 62 units with the global
router's parasitics: 1,065.7 ps (``u_return2``) to 1,158.3 ps. Delay buffers
of 24.9 ps each (the median step of the tree's chains) ahead of every early
entry, placed and routed incrementally, left 1,138.0 to 1,212.7 ps, since
the chains at the stops' clk pins took far more than a step each. It was
not taken into the flow.

The run
-------

``make ring-views`` from the fourth pass's placement (unchanged), 4 threads
and 12 for the router:

=======================  ===============  ===============  ============================
Stage                    Setup WNS, slow  Hold WNS         Notes
=======================  ===============  ===============  ============================
clock tree                                                 stops raised by 77.6 ps to
                                                           1,036.3 ps, mean register
                                                           arrival 1,037.4 ps, east
                                                           units 1,055.2 to 1,081.1 ps
clock tree, repaired     -97.8 ps         +5.7 ps          2,726 hold buffers
global route, repaired   -37.1 ps         -65.9 ps         71 buffers, 236 hold buffers
                                                           (fourth pass -108.9, -38.8)
detailed route           0 violations                      16 iterations, 45.4 min
=======================  ===============  ===============  ============================

The router's violations fell 11,366, 3,444, 3,028, 748, 394, 347, 268, 255,
161, 145, 63, 25, 22, 22, 1 and 0 (third pass: 0 in 17). A clean-clone CI
trial with 3 sign-off threads ran beside it for its first 35 minutes. The
global route's hold miss is ``noc_in_data[24]`` at the fast corner, where
the NoC input registers' clock, behind long wires in the east block, stays
late while the cells speed up.

Sign-off
--------

``signoff run signoff/hwq_ring.toml -j 14 --record`` on the final database:
SIGNOFF OPEN, 24 passed; open: parasitics (the ``tool:`` row), slack, clocks,
electrical, and levels (the stop's own sign-off is OPEN). Routing, LVS, IR
(VDD 1.74%, VSS 1.88%) and DRC (249 of the die's 1,243 windows) pass.

==============================  ===============================  ===============================
Check                           Third pass                       Fifth pass
==============================  ===============================  ===============================
port register skew              150.7 ps, 264 of 272 over        79.9 ps (fast), 29 to 30 of 268
                                                                 over
clock-pin slew, typical         98 pins, worst 289 ps            1 pin, 64.5 ps
setup, slow                     -248.1 ps at ``scan_out``        -130.8 ps func (stop 0's
                                                                 ``cfg_req_valid``, 228
                                                                 endpoints), -151.1 ps mbist
hold, fast                      -63.8 ps ``noc_in_data``         -11.9 ps ``noc_in_data`` (22
                                                                 endpoints), -14.9 ps shift
                                                                 (``scan_in[63]`` into stop 7)
hold, slow and typical                                           -4.0 and -7.4 ps at
                                                                 ``u_mbist.cycles[6]`` SI (1
                                                                 endpoint)
slew over 320 ps                132 pins, worst 871 ps           266 pins, worst 7,378 ps at
                                                                 ``scan_out[6]``
==============================  ===============================  ===============================

The clock changes did what they were for: the port registers came to within
80 ps of the mean (from 151) and the clock pins to within 64.5 ps (from
289). What remains at the ports is a corner effect: the NoC input
registers' data paths carry up to ten hold buffers for the fast corner,
which then cost up to 120 ps of setup at the slow corner (``noc_in_data[41]``
misses by 120.4 ps).

The slew count doubled because of the gated scan outputs: the AND gate
stands at the chain's end, up to 978 um from its pin in the east block
(``scan_out[0]``), and drives that wire alone (``scan_out_gate_6`` 221 fF
against 92 fF). The placement stage's ``repair_design`` runs with
``scan_en`` held at 0 by the functional SDC, so the gate's output is a
constant to it and is never buffered. The same gates now also count among
the ports without a buffer (2,252, of which 2,184 are the abutted client
ports). 110 of the 266 pins are the scan outputs and their gates; the
other 156 are routed wires longer than the global route's, as in the third
pass.

A clock ECO on this routed database (flow/ring/clock_eco.tcl, in a scratch
folder) measured the stops' registers at 1,137.2 to 1,181.2 ps, ``u_return2``
at 1,100.4 ps and the MBIST group at 1,217.4 ps (70 entries, slow corner,
extracted), so the trunk's west end still arrives 44 ps before its east end
once routed.

Project checks
--------------

``scripts/own_checks.sh`` on both levels' sign-off outputs (the stop after
its third ECO): 13 passed, 11 failed.

====================  ===================================================
Check                 Fifth pass
====================  ===================================================
flat timing, slow     setup -146.4 ps func, -151.7 ps mbist, from
                      ``u_cfg_bus.stop_req_valid[0]`` into stop 0's request
                      gate enable (442 endpoints); hold -3.6 ps
                      (``u_mbist.cycles[6]`` SI); shift setup passes
flat timing, fast     hold -30.8 ps from ``client_rsp_ready[7]`` into stop
                      7's client port (357 endpoints), -27.6 ps in shift
SRAM slack, slow      func 69.7 ps flat on all 64 macros (63.7 ps stop
                      alone), mbist 189.7 ps: pass
port clocks           72.0 ps (slow) and 80.1 ps (fast) off the mean
                      against 50 ps in func and mbist; shift passes
SLVT, summed IR       stop 11.4%, top 16.3%, all 11.8%; VDD 2.05%, VSS
                      2.30% (3%): pass
gate-level MBIST      1,286 cycles, all 64 macros pass, and a fault flags
                      its macro alone
scan shift            failed: the chain tracer stopped at the new gate
                      between a chain's end and its ``scan_out`` pin
====================  ===================================================

The tracer (scripts/scan_shift.py) now passes through an AND gate whose
other input comes from the ``scan_en`` port through buffers only. Run
alone on the same netlists, the scan shift passes: 8 stop chains (801
shifts) and 68 top chains (898 shifts). With the gate's other input moved
to ``bist_mode`` in a copy of the top's netlist, the tracer fails at chain 0
after 601 flops, as it should.

Clock ECO after the route
-------------------------

flow/ring/clock_eco.tcl was then chained after the detailed route and run on
this pass's routed database, with two changes: its slew repair lifts the case
on ``scan_en`` (with ``bist_mode`` and ``scan_mode``) so that the gated scan
outputs' wires get repeaters, and its legalization reaches 3,000 sites and
400 rows, since in its first try two of those repeaters found no site within
the default 27 um (DPL-0036 on ``wire18989`` and ``wire18977``). It added
104 delay buffers ahead of 68 clock inputs (the MBIST group, latest at
1,217.4 ps, set the target), 222 slew buffers and 607 hold buffers, and left
setup at -67.6 ps and hold at -39.0 ps on the extracted wires, with 2,085
cells new or resized. Its reroute of all 18,997 signal nets had 18,921,
7,700, 6,268, 3,881 and 3,764 violations after its first five iterations
(about 45 minutes; the detailed route had 394 after as many), and was
stopped. The stage stays out of the chain, and the fifth pass's routed
database is the one signed off above.
