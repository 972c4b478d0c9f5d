Top eighth pass: MBIST setup repair, and a post-route ECO for the router's last violations
==========================================================================================

What changed
------------

- The tree stage's repair (flow/ring/cts_repair.tcl) and the global route
  stage's (flow/ring/global_route.tcl) repair setup with ``bist_mode``
  free, so that the MBIST paths are repaired beside the functional ones
  (the func and mbist SDCs differ only in that case). This is the change
  of the stopped seventh pass without its SLVT hold buffers
  (runs/ring_pass6.rst).
- A new stage after the detailed route (flow/ring/route_eco.tcl,
  ``route_eco`` in flow/ring.mk) reads the router's report, takes away the
  wires of every signal net named in a violation and runs the router again
  on the routed database. The final stage reads its database. It fails on
  a missing report, an unparsed line in it or a net it cannot find; fed a
  report with a stray line (``something odd``) it stopped with
  ``ring route eco: unparsed line`` and exit status 1.

The eighth pass
---------------

``make ring-route`` from the tree stage's repair at e14b6ea's flow files
(the placement and tree of the sixth pass were kept), 4 threads and 12 for
the router:

=======================  ===============  ===============  ============================
Stage                    Setup WNS, slow  Hold WNS         Notes
=======================  ===============  ===============  ============================
clock tree, repaired     -90.9 ps         +7.2 ps          3,077 hold buffers; TNS
                                                           -4,342.8 ps (sixth pass
                                                           -4,364.2 ps)
global route, repaired   -68.7 ps         -15.7 ps         161 hold buffers; TNS
                                                           -1,718.7 ps (sixth pass
                                                           -114.6 ps, -3,254.0 ps)
detailed route           2 violations                      29 iterations, 69.1 min
route ECO                0 violations                      3 nets rerouted, 12
                                                           iterations, 35.3 min
=======================  ===============  ===============  ============================

The first iterations of the detailed route shared the machine with a
4-thread trial (below), so its time is not comparable with the sixth
pass's 75.6 minutes. Its violations fell 12,626, 3,460, 3,110, 919, 497,
388, 355, 245, 214, 209, 127, 83, 38, 37, 36, 21, 21, 21, 12, 6, 6 and
then stayed at 2: an M2 short between ``net12914`` and ``net18413`` at
(1,113.30, 11.48) um and an M4 short between ``net13286`` and VDD at
(1,113.38, 12.68) um. The sixth pass's two stood at the same x, 1 um lower.

That spot is where the top's M5 straps (VSS at x = 1,113.21 to 1,113.27 um,
VDD at 1,113.37 to 1,113.49 um) cross the M8 straps (VSS at y = 9.36 to
10.96 um, VDD at 12.06 to 13.66 um): the via stacks from M5 to M8 put M6
and M7 landing pads there, and the stacks from the M1 and M2 rails to M5
put an M3 pad at every rail, in the rows where the NoC input registers and
their hold buffers stand densest (40 hold buffers within 2 um of it).

The route ECO
~~~~~~~~~~~~~

A trial on the sixth pass's routed database (4 threads, in a scratch folder)
took away the wires of its two nets and ran the router: it started from the
wires it found, and its first iteration, which works over the whole die,
disturbed them to 378 violations, then 367 and 367; it was stopped there to
free its threads for the pass.

On the eighth pass the stage took the wires of ``net12914``, ``net18413``
and ``net13286``; the router's violations went 420, 372, 365, 23, 17, 17,
2, 2, 1, 1, 1 and 0, in 35.3 minutes at 12 threads. ``make ring-final
ring-views`` then built the final database, GDS and views.

A timing round in the ECO, taken out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage was first written to repair timing on the extracted wires before
the second route: the layout extracted with the kit's rules, slew repaired
with the test pins free, setup with ``bist_mode`` free, and hold with a
10 ps margin, the top's scan inputs into the stops included (the functional
SDC cuts them, so no stage had repaired their hold). On the eighth pass's
routed database it read setup -95.8 ps (func, ``client_rsp_ready[1]`` into
stop 1) and hold -23.0 ps; it repaired 91 slew nets (98 buffers, 9
resized), 214 setup endpoints (236 resized, 196 of them to another
threshold; worst unchanged at -95.8 ps, a client port with no top cell on
it) and 268 hold endpoints (268 buffers; worst hold 0.0 ps), 592 cells new
or resized.

The router then read 235,696 guides (234,196 on the same database without
the round, so the incremental global route had added guides for the changed
nets). A fifth of the way through its first iteration it stood at 96,314
violations, with 4,489 ``pin not visited`` errors on nets of the round
(``scan_out[58]``, ``net13370`` ...) and 2,942 ``checkConnectivity break``
errors, and the stage failed without a
database. The timing round was taken out, and the stage reroutes only the
violations' nets; its header keeps the reason.

A second version then took away the wires of every signal net on a new or
changed cell as well (1,181 nets), so that no kept wire missed a moved or
new pin, and ran the router at 12 threads. Its first iteration stood at
1,087,987 violations at 90% and was stopped; the stage's database, stamp
and logs were put back to the plain reroute's, and ``make ring-views``
then kept every stage. Both versions had renamed 637 nets for the SPEF
and run an incremental global route around the repair, which the plain
reroute does not. A third trial (8 threads, scratch) renamed the 637 nets
on the eighth pass's routed database, took the wires of the three
violations' nets and ran one router iteration: 420 violations, as the
landed stage's first iteration had, so the renaming is not the cause; the
repair's incremental global route and legalization remain to be traced.
The stop's fourth ECO attempts met the same errors (runs/stop_eco4.rst).

Client ports
------------

The extracted routed database of this pass, timed in func at the slow
corner, has the client ports into the stops as its worst paths: -95.8 ps
at ``u_stop1/client_rsp_ready``, 220 of the worst endpoints. On that path
the input delay counts from the reference register
``u_gateway.u_egress.g_entry[4].entry_q[110]``, whose clock arrives at
1,294.1 ps with the late derate, and the capture is stop 1's ``clk`` pin
at 894.6 ps with the early derate, with no common-path credit between the
two (the ``clk`` trunk up to ``clktrunk_a``, 491.9 ps, is common to both).
The stop's own timing view then takes 249.7 ps of setup at the pin.

In the stop (its sign-off report, func, slow corner) the same input runs
through two hold buffers (90 ps) into the enable of an entry clock gate
whose clock arrives 164 ps before the stop's reference register: the
stop's window for ``client_rsp_ready`` is 6.3 ps wide at its own level.
At the top, the 5% derate on both sides of about 1.2 ns of latency takes
about 120 ps of that window, so setup misses by up to 96 ps and hold by up
to 26 ps (flat, fast corner) on the same ports. Shifting the top's clock
cannot mend both; the window has to come from the stop (its clock gates
nearer its register mean, or margin in its own port budget) or from less
latency in the top's trunk (490 ps from the ``clk`` pin to the middle of
the strip).

Sign-off of the eighth pass
---------------------------

``signoff run signoff/hwq_ring.toml -j 14 --record`` on the final database
(the stop after its third ECO). The first run failed routing, DRC and LVS
for one reason only, each check's own items all passing: the pending rows
of the sixth pass's router violations, which now matched nothing
(``nothing fails under the pending row hwq_ring:routing: remove the row``).
The three rows were taken out of ``signoff/pending``, the slack, clocks and
electrical rows given this pass's figures, and the run repeated:

**SIGNOFF OPEN, 24 passed**; open: parasitics (the ``tool:`` row, unchanged),
slack, clocks, electrical and levels (the stop's own sign-off is OPEN).
Routing (0 violations, 0 opens, 0 shorts), DRC (258 rules on the 249 of
the die's 1,243 windows that the deck drew; 246,273 markers in 16 rules
that stock blocks break too, which it does not judge) and LVS (metal and
vias traced to the cells' pins, the stops not checked inside, since the
kit has no LVS deck: 0 shorts, 0 of 24,601 nets open) pass, and so do port register skew (8.4 ps slow, 5.8 ps typical,
6.7 ps fast, 0 of 265 over), IR (VDD 1.74%, VSS 1.88%), power (222.9 mW),
equivalence, gate-level bench, crossings, exceptions and mutants.

==============================  ===============================  ===============================
Check                           Sixth pass                       Eighth pass
==============================  ===============================  ===============================
routing, DRC, LVS               2 router violations: fail        clean: pass
setup, slow, mbist              -507.9 ps                        -96.4 ps, the client ports
                                (``u_mbist.element[1]`` to       (the controller's path passes)
                                ``bist_cmd_write``)
setup, slow, func               -77.3 ps (stop 0's answers;      -96.4 ps (``client_rsp_ready[1]``
                                client ports -75.4 ps; 197       into stop 1; 223 endpoints);
                                endpoints)                       -90.6 ps from stop 7 into the
                                                                 station's ``ring_out_flit[5]``
hold, fast                      -22.9 ps (8 endpoints)           -23.2 ps (``ring_out_flit[68]``
                                                                 into an egress entry's scan
                                                                 input; 28 endpoints)
clock-pin slew, typical         1 pin, 60.1 ps                   1 pin, 63.3 ps
slew over 320 ps, slow          159 pins, worst 482.5 ps         178 pins, worst 569.2 ps
port register skew, slow        13.9 ps                          8.4 ps
cell area                       3,383.3 um2                      3,384.1 um2
==============================  ===============================  ===============================

The eighth pass gains the clean route, DRC and LVS and the MBIST path, and
loses about 21 ps on the client ports and a few ps elsewhere: the route
differs, and nothing after it repairs timing. The client ports' worst is a
path with no top cell on it (port to stop pin); it moved because the
sign-off's reference register and the stops' clock pins moved with the
route. The station's ``ring_out_flit`` registers now take the worst
non-client setup and slew: their inputs pass an ``NAND2x1`` with a fanout
of 10 (204 ps of slew) and an ``AO32x2`` driving 27 fF (229 ps).

Project checks
--------------

``scripts/own_checks.sh`` (8 steps at a time, 9 min 16 s) on both levels'
sign-off outputs, the stop after its third ECO: 16 passed, 8 failed.

====================  ===================================================
Check                 Eighth pass
====================  ===================================================
flat timing, slow     setup -94.9 ps in func and mbist
                      (``client_wr_valid[1]`` into stop 1's head gate
                      enable, 442 and 447 endpoints) and -58.2 ps from
                      ``rst_n`` to stop 0's reset synchronizer in every
                      mode (its ``set_max_delay`` of 1,000 ps without
                      clock latency; the top's run with the stop's view,
                      which counts the stop's clock latency at the pin,
                      has +243.7 ps); hold -11.1 ps (15 endpoints); the
                      MBIST controller's path passes (sixth pass
                      -508.4 ps)
flat timing, fast     hold -26.0 ps from ``client_rsp_ready[6]`` into
                      stop 6's client port (619 endpoints), -23.2 ps in
                      shift (147 endpoints)
SRAM slack, slow      func 69.5 ps flat on all 64 macros (63.7 ps stop
                      alone), mbist 189.7 ps: pass
port clocks           slow: 54.8 ps off the mean at stop 1's
                      ``client_rsp_data[65]`` register against 50 ps in
                      func and mbist (fail; sixth pass 49.0 ps); fast
                      49.5 ps, shift 65.4 and 69.5 ps against 500 ps: pass
SLVT, summed IR       stop 11.4%, top 16.5%, all 11.8%; VDD 2.05%, VSS
                      2.30% (3%): pass
scan shift            8 stop chains (801 shifts) and 68 top chains (898
                      shifts): pass
gate-level MBIST      1,286 cycles, all 64 macros pass, and a fault flags
                      its macro alone
reset, scan paths     four-state reset check and the stop's scan path
                      proof: pass
====================  ===================================================

Next
----

- Timing after the route. The route ECO reroutes cleanly but repairs
  nothing; both repair rounds broke the router's second run. Trace which
  step disturbs it (the incremental global route, the legalization of the
  new cells, or the resized cells' pins) on one small change at a time,
  with one router iteration each (about 5 minutes at 12 threads).
- Client ports (-96.4 ps setup, -26.0 ps hold flat): the window is the
  stop's. Move the stop's entry clock gates' clocks nearer its register
  mean, or give the stop's port budget the top's derate (about 120 ps over
  both checks), then rebuild the stop and the top.
- The gateway station's ``ring_out_flit`` inputs (-90.6 ps, 569.2 ps of
  slew): a high-fanout ``NAND2x1`` and an ``AO32x2`` on 27 fF that the
  global route stage's repair left.
- ``rst_n`` to stop 0 (-58.2 ps flat): buffer its wire for speed, not only
  for slew, or give it a stronger first repeater.
- The via stacks at x = 1,113 um under the NoC register columns are where
  both passes' router left their last violations; the ECO reroutes them,
  but free tracks there would let the detailed route finish alone.
