Top eighth pass: MBIST setup repair, and a post-route ECO with repair on the routed wires
=========================================================================================

What changed
------------

- The tree stage's repair (flow/ring/cts_repair.tcl) and the global route
  stage's (flow/ring/global_route.tcl) repair setup with ``bist_mode``
  free, so that the MBIST paths are repaired beside the functional ones
  (the func and mbist SDCs differ only in that case). This is the change
  of the stopped seventh pass without its SLVT hold buffers
  (runs/ring_pass6.rst).
- A new stage after the detailed route (``route_eco`` in flow/ring.mk).
  A first session (flow/ring/route_eco_extract.tcl) extracts the routed
  database and writes its SPEF. A second (flow/ring/route_eco.tcl) reads
  the router's report and that SPEF, repairs slew, setup (``bist_mode``
  free) and hold (10 ps margin, the top's scan inputs into the stops
  included) on the extracted wires, takes away the wires of every signal
  net on a new or changed cell and of every net named in a violation, and
  runs the router again on the routed database. The final stage reads its
  database. The stage fails on a missing report, an unparsed line in it, a
  net it cannot find or a missing SPEF; fed a report with a stray line
  (``something odd``) it stopped with ``ring route eco: unparsed line`` and
  exit status 1. It reached this form in three steps, below.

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
route ECO with repair    -95.8 ps         0.0 ps           592 cells, 1,181 nets
                         (extracted,      (extracted,      rerouted, 13 iterations,
                         after repair)    after repair)    39.9 min; 0 violations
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

Repair rounds in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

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
errors, and the stage failed without a database. The timing round was
taken out, and the stage rerouted only the violations' nets (e14b6ea);
the sign-off below under "plain reroute" is that stage's result.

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
plain stage's first iteration had, so the renaming is not the cause. A
fourth trial did the same after extracting the layout in the session:
98,930 violations at 20% of the first iteration, 515,764 at 30% and
572,216 at 40%, when it was stopped. The extraction itself leaves the
routed wires in a form that the router, run afterwards in the same
session, no longer reads as they were. The stop's fourth ECO attempts had
extracted in the router's session too, and met the same errors
(runs/stop_eco4.rst).

The repair round, in two sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage now runs two OpenROAD sessions: the first
(flow/ring/route_eco_extract.tcl) renames the 637 nets, extracts the
routed database and writes its SPEF; the second reads the routed database
again, renames alike, reads that SPEF at both corners and runs the repair
round of the second version (1,181 nets without wires, the changed nets'
guides from the incremental global route), then the router. The repair
was the same as before to the cell: 98 slew buffers, 236 resized, 268
hold buffers, 592 cells, setup -95.8 ps (the client ports, with no top
cell to repair) and hold 0.0 ps on the extracted wires. The router's
violations went 9,446, 1,661, 1,424, 511, 241, 84, 69, 69, 8, 7, 6, 6 and
0, with no ``pin not visited`` or ``checkConnectivity`` error, in 39.9
minutes for the stage at 12 threads.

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

Plain reroute (e14b6ea)
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hwq_ring.toml -j 14 --record`` on the final database
(the stop after its third ECO). The first run failed routing, DRC and LVS
for one reason only, each check's own items all passing: the pending rows
of the sixth pass's router violations, which now matched nothing
(``nothing fails under the pending row hwq_ring:routing: remove the row``).
The three rows were taken out of ``signoff/pending``, the slack, clocks and
electrical rows given this pass's figures, and the run repeated: SIGNOFF
OPEN, 24 passed (11f8079).

With the repair round
~~~~~~~~~~~~~~~~~~~~~

The same command on the final database of the stage with its repair
round: **SIGNOFF OPEN, 24 passed**; open: parasitics (the ``tool:`` row,
unchanged), slack, clocks, electrical and levels (the stop's own sign-off
is OPEN). Routing (0 violations, 0 opens, 0 shorts), DRC (258 rules on the
249 of the die's 1,243 windows that the deck drew; the markers of 16 rules
that stock blocks break too are not judged) and LVS (metal and vias traced
to the cells' pins, the stops not checked inside, since the kit has no LVS
deck: 0 shorts, 0 opens) pass, and so do hold in every mode and corner,
port register skew (8.2 ps slow, 5.2 ps typical, 6.2 ps fast, 0 of 265
over), IR (VDD 1.74%, VSS 1.88%), power (222.9 mW), equivalence, gate-level
bench, crossings, exceptions and mutants.

==========================  =====================  =====================  =====================
Check                       Sixth pass             Eighth, plain reroute  Eighth, with repair
==========================  =====================  =====================  =====================
verdict                     FAIL, 21 passed        OPEN, 24 passed        OPEN, 24 passed
routing, DRC, LVS           2 router violations    clean                  clean
setup, slow, func           -77.3 ps, 197          -96.4 ps, 223          -97.9 ps, 96
                            endpoints              endpoints              endpoints
worst non-client setup      -77.3 ps (stop 0's     -90.6 ps (into the     -93.5 ps (into the
                            answers)               station)               station)
setup, slow, mbist          -507.9 ps              -96.4 ps (client       -97.9 ps (client
                            (controller)           ports)                 ports)
hold                        -22.9 ps (fast)        -23.2 ps (fast), 28    passes, +0.1 ps
                                                   endpoints              (fast)
slew over 320 ps, slow      159 pins, worst        178 pins, worst        5 pins, worst
                            482.5 ps               569.2 ps               358.3 ps
clock-pin slew, typical     1 pin, 60.1 ps         1 pin, 63.3 ps         1 pin, 65.5 ps
port register skew, slow    13.9 ps                8.4 ps                 8.2 ps
cell area                   3,383.3 um2            3,384.1 um2            3,412.4 um2
==========================  =====================  =====================  =====================

The repair round takes hold to a pass everywhere and slew from 178 pins to
5, and leaves setup to the client ports, which have no top cell on them,
and to the station's inputs: ``u_gateway.in_queue[1]`` to
``ring_out_flit[133]`` misses by 93.5 ps through ``wire19953``, a
``BUFx2_ASAP7_75t_L`` that the slew repair put on 39 fF (197 ps of slew),
whose load ``wire13374`` is also the worst slew pin (358.3 ps). The
client ports moved by a few ps with each route, since the sign-off's
reference register and the stops' clock pins move with it.

Project checks
--------------

``scripts/own_checks.sh`` (8 steps at a time) on both levels' sign-off
outputs, the stop after its third ECO, on each of the two final databases:
16 passed and 8 failed on the plain reroute (9 min 16 s), 14 passed and 10
failed with the repair round (8 min 46 s).

====================  =========================  =========================
Check                 Plain reroute              With repair
====================  =========================  =========================
flat timing, slow     setup -94.9 ps func and    setup -95.1 ps func and
                      mbist (client ports, 442   mbist (``client_wr_valid``
                      endpoints), -58.2 ps       ``[1]`` into stop 1, 314
                      ``rst_n`` into stop 0;     endpoints), -55.8 ps
                      hold -11.1 ps (15          ``rst_n`` into stop 0;
                      endpoints)                 hold -6.3 ps (2 endpoints)
flat timing, fast     hold -26.0 ps (client      hold -26.3 ps
                      ports, 619 endpoints),     (``client_rsp_ready[6]``
                      shift -23.2 ps             into stop 6, 638
                                                 endpoints), shift -14.2 ps
SRAM slack, slow      func 69.5 ps flat, mbist   the same: pass
                      189.7 ps: pass
port clocks           slow 54.8 ps (fail), fast  slow 55.5 ps, fast 50.0 ps
                      49.5 ps                    (both fail, against 50 ps)
SLVT, summed IR       top 16.5%, all 11.8%;      top 17.1%, all 11.9%;
                      2.30%: pass                2.30%: pass
scan shift            76 chains: pass            76 chains: pass
gate-level MBIST      1,286 cycles, 64 macros:   1,286 cycles, 64 macros:
                      pass                       pass
reset, scan paths     pass                       pass
====================  =========================  =========================

The ``rst_n`` miss is the top's ``set_max_delay`` of 1,000 ps without clock
latency on the wire to stop 0's synchronizer (six repeaters over about
1,000 um); the top's own run with the stop's view passes it (+246.2 ps),
since the view counts the stop's clock latency at the pin.

Next
----

- Client ports (-97.9 ps setup at the top, -26.3 ps hold flat): the window
  is the stop's. Move the stop's entry clock gates' clocks nearer its
  register mean, or give the stop's port budget the top's derate (about
  120 ps over both checks), then rebuild the stop and the top.
- The route ECO's slew repair: a ``BUFx2_ASAP7_75t_L`` on 39 fF
  (``wire19953``) now sets the worst non-client setup (-93.5 ps) and the
  worst slew pin (358.3 ps); a larger slew margin, or a setup round after
  the slew round on those nets.
- ``rst_n`` to stop 0 (-55.8 ps flat): buffer its wire for speed, not only
  for slew.
- Port clocks at stop 1's client port registers, 55.5 ps off the mean
  (project check), and the clock pin at 65.5 ps: the route moves them by a
  few ps each pass.
- The via stacks at x = 1,113 um under the NoC register columns are where
  both passes' router left their last violations; the ECO reroutes them,
  but free tracks there would let the detailed route finish alone.
