Ninth pass: make signoff from a clean checkout
===============================================

``make signoff`` was started in a fresh clone of the repository, with an
empty ``build/`` folder, at 8 threads for the stop and the top's own
settings. The run is the first of the whole chain from one command. It
also carries the stop's client windows and second ECO (runs/stop_eco5.rst)
and three changes to the top's late stages.

Reproduction
------------

The first start, at commit 1c70cb6, built the stop from synthesis to its
detailed route in 48 minutes. Every database of those stages came out byte
for byte as in the build that the stop's third ECO had used:

==========================  ==================
File                        sha256 (first 16)
==========================  ==================
1_synth.v                   919dade944efca10
3_3_place.odb               24c684575410f924
4_2_cts_repair.odb          6c3008e2e713d283
5_2_route.odb               07dccac78dff1067
==========================  ==================

That start was stopped when its first ECO began, so that the ECO could run
with the client windows. Since every stage runs again only when the content
of its inputs changes, the later starts kept these databases.

Starts and commits
------------------

========  ==========================================================
Commit    What ran
========  ==========================================================
1c70cb6   stop synthesis to detailed route, then stopped
595d4e6   stop's first ECO with the client windows, final stage,
          views and sign-off (SIGNOFF OPEN, 26 passed, setup -13.1 ps),
          top placement and clock tree; stopped for the second ECO
a34f1dd   stop's second ECO, final stage and views
5e3696b   the top (the checkout moved before the top's make read its
          rules; the commit changed only the top's late stages)
bea6fe4   the stop's sign-off with ``--record`` after its pending row
          went (SIGNOFF OPEN, 26 passed, open only on electrical)
========  ==========================================================

The stop's sign-off inside ``make signoff`` ended in SIGNOFF FAIL, and only
because its pending slack row no longer had a miss under it
(``nothing fails under the pending row hwq_stop:slack: remove the row``).
The make recipe now carries on past such a failure and reports it at the
end.

Top changes in this pass
------------------------

- The route ECO repairs ``rst_n`` into the stops to 680 ps. The stop's
  Liberty view folds about 300 ps of its synchronizer's clock latency into
  the pin's setup arc (-230 ps at the slow corner), which
  ``-ignore_clock_latency`` does not undo. The eighth pass read +246.2 ps at
  the top and -55.8 ps flat. A trial on the eighth pass's routed database
  brought stop 0's pin from 984.0 to 897.4 ps.
- That trial's reroute ended its 30 iterations at 2 violations (M3 spacing
  to VSS at x = 1,113.3 um, among the NoC input hold buffers). A route fix
  stage (flow/ring/route_fix.tcl) now reroutes the nets that the route
  ECO's report names, in a session of its own. On the trial it ripped up
  one net and ended clean: 238, 240, 233, 21, 14, 14, 0 in 7 iterations.
- The router report's parser is shared by both stages
  (flow/ring/drc_report.tcl) and still fails on an unparsed line.

Top progress
------------

The top's stages so far, on the stop after its second ECO:

===========  ========  =============================================
Stage        Time      Figures
===========  ========  =============================================
placement    148 s     setup -7.5 ps (ideal clocks)
clock tree   1,512 s
tree repair  198 s     setup -93.4 ps (TNS -2,148.5 ps), hold +1.8 ps;
                       worst at ``u_cfg_bus.req_wdata`` and the NoC
                       inputs, no client port among the ten worst
global       333 s     setup -69.6 ps (TNS -1,630.7 ps), hold -13.0 ps;
route                  worst from stop 0's ``cfg_rsp_valid`` into
                       ``u_cfg_bus.req_wdata`` (about 1,000 um), no
                       client port among the ten worst (eighth pass
                       -68.7 ps, TNS -1,718.7 ps, hold -15.7 ps)
===========  ========  =============================================

The first start's detailed route (12 threads) was stopped after 9
iterations at 513 violations. ``make signoff`` was started again in the
same folder at commit 48b6696: every stage through global route was kept,
and the stop's sign-off ran again beside the top (SIGNOFF OPEN, 27 passed,
open only on electrical).

Detailed route
--------------

The detailed route ran its 30 iterations in 9,014 s, beside the tenth
pass's route for most of that time (runs/ring_pass10.rst). Its violations
after each iteration, from the same start as before and identical over the
first nine: 13,084, 3,805, 3,218, 1,027, 781, 690, 625, 555, 513, 470,
347, 250, 160, 134, 100, 76, 41, 42, 30, 33, 17, 17, 8, 8, 7, 7, 7, 5, 5,
5, 5. The 5 left are M3 spacing and short markers to VSS and VDD at
x = 1,113.3 um, y = 8.6 to 9.7 um, the spot where the sixth and eighth
passes left theirs.

Route ECO
---------

The route ECO stage read the extracted wires at -123.8 ps of setup and
-19.6 ps of hold, and its repair took them to -34.3 ps and -1.9 ps, with
556 cells new or resized and 1,095 nets to route again. Its router then
stopped in the third iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_gateway.u_ingress.g_handle\[7\].size_q\[0\]$_DFF_P_/D does not have access point
   Error: route_eco.tcl, 177 DRT-1231

and ``make signoff`` went on to the project checks, which failed for want
of the top's final netlist (6 passed, 18 failed; the stop's sign-off ended
with status 0).

The stage now takes the wires of the stopped pin's cell and starts the
router again, and on a second stop at the same cell the wires of every
cell within 5 um. A run of that retry outside make on this database (the script
of commit 455acbc without the 5 um step, which it did not reach) stopped at
the same pin, took the 5 nets of the flip-flop, and its second start went
through the third iteration (9,758, 3,478, 3,145, 2,231 violations). It was
stopped there, in its fourth iteration, to leave the cores to the tenth
pass, which carries the committed flow.

Route ECO with the retry
------------------------

``make signoff`` was started once more in the same folder at commit
e1c9eed, and a key check kept every stage through the detailed route. The
route ECO repeated its repair exactly (-123.8 to -34.3 ps of setup, -19.6
to -1.9 ps of hold, 556 cells, 1,095 nets), and its router went 7,772 and
1,795 violations through two iterations before it stopped at the same pin
in the third. The committed retry took the 5 nets of that flip-flop and
started the router again, which then ran its 30 iterations without another
stop but did not converge: 9,444, 3,439, 3,121, 2,215, 2,117, 2,075, 1,994,
1,966, 1,953, 1,893, 1,806, 1,736, 1,736, 1,721, 1,718, 1,695, 1,670
through its first 17 iterations, and 1,650 after the 27th and at the end.
The other counts stood in the stage's log, which a later start of the
stage, stopped within two minutes, wrote over.

Of the 1,650 violations, 479 name a supply net; 510 lie on M2, 267 on M4,
221 on M3 and 218 on M6. 1,038 lie at x = 1,080 to 1,124 um,
y = 0 to 20 um, the corner of the NoC ports under the M5-to-M8 via stacks
where every route since the sixth pass has left its last ones. In that
window (x = 1,070 to 1,124 um, y up to 25 um) the ECO added 53 cells (44
of them ``BUFx2_ASAP7_75t_R`` from the slew repair), resized 160 and moved
37, which took its cell area from 729.2 to 733.6 um2.

A trial without resistance-aware layers
---------------------------------------

The route ECO's incremental global route assigns resistance-aware layers
to the changed nets, a setting that came with the tenth pass's global
route and stayed when that stage went back. A copy of this folder ran the
route ECO without the two flags, beside the route fix below. Its repair
came out the same (-34.3 ps, 556 cells, 1,095 nets); its router went
10,540 and 2,137 violations through two iterations, stopped with DRT-1231
at the same pin in the third, and after the retry ran 12,493, 4,071, 3,659
and 2,761, against 9,444, 3,439, 3,121 and 2,215 with the flags. It was
stopped there. So the flags are not what stops this router, and the stage
keeps them.

Route fix
---------

The route fix stage then stopped before routing:

.. code-block:: text

   ring route fix: 1650 router violations, 874 signal nets named in them
   Error: route_fix.tcl, 30 ring route fix: no net clknet_1_0_0_u_gateway.u_egress.g_entry[6].entry_clk

The router's report writes a name's brackets escaped, as the database
spells them (``g_entry\[6\]``), and the report's parser split its lines as
Tcl lists, which dropped the backslashes. It now splits on blanks
(flow/ring/drc_report.tcl, commit 8b08a32), and the database finds the name
as read.

The route ECO stage counts that parser among its inputs, so its key
changed, and ``make signoff`` started the stage again. Since the detailed
route's own report names no net with brackets (its 5 violations name
``net13006``, ``_01435_``, ``net18779`` and ``net18686`` besides the
supplies), the route ECO reads the same nets with either parser and its
database stands. That start was stopped after its extraction, and the
stage's key was written for the new parser without running it again (a
copy of flow/ring/stage.sh's key formula that writes the key of the one
named stage). A clean build runs the stage again.

With the fix, the route fix stage took the wires of the 874 nets and routed
them again in 8,320 s at 12 threads: 7,559, 1,857, 1,551, 967, 818, 655,
486, 464, 413, 339, 198, 177, 165, 61, 45, 48, 44, 49, 17, 11, 10, 10, 3,
3, 3, 3, 3, 3, 3 violations as the router reported them, and 3 in its
final report. So it converged where the route ECO's restarted router had
stood still. The 3 left lie at x = 1,113.3 um, y = 9.7 to 11.0 um, the spot
of every earlier pass: an M2 short between ``_02906_`` and ``_10853_``, an
M3 short of ``_10853_`` to VDD and an M3 spacing of ``_01435_`` to VSS.

The final stage, GDS and views followed (19 s, 18 s and 102 s).

Sign-off
--------

The top's full ``signoff`` run in ``make signoff`` (14 jobs) ended in
SIGNOFF FAIL with 22 checks passing:

=============  ===========================================================
Check          Result
=============  ===========================================================
routing, lvs   fail: the route fix's 3 violations, one of them the short
               VDD to ``_02906_`` to ``_10853_``; DRC passes on the windows
               that it drew
slack          setup at the slow corner -195.8 ps in func (96 endpoints)
               and mbist (98), ``u_reg_bridge.settle[3]`` into
               ``u_cfg_bus.stop_select[2]``; output hold at the fast corner
               -7.7 ps in every mode at ``client_rsp_data`` (stop 2, 38
               endpoints)
electrical     14 pins over the slew limit at the slow corner (4 typical,
               3 fast), worst ``scan_mode_trunk1/A`` at 505.9 ps, then
               ``_12725_/B`` at 376.8 ps; 2,184 client ports without a
               buffer
clocks         every item passes: clock-pin slew 47.3 ps at the typical
               corner (eighth pass 65.5 ps), port register skew 10.2,
               8.2 and 5.2 ps at the slow, typical and fast corners; the
               check fails only on its pending row, which is removed
parasitics     the 2,184 abutted client nets (the ``tool:`` row)
levels         the stop's sign-off in this folder is OPEN (its build is
               the stop before the long-wire buffer)
record         setup differs from the eighth pass's recorded figure; the
               run was not recorded
ir             VDD 1.75%, VSS 1.89% (limit 2.25%)
=============  ===========================================================

The worst setup path ends in ``wire20198``, a ``BUFx2_ASAP7_75t_L`` that
the route ECO's slew repair added at x = 478.4 um to drive
``u_cfg_bus.stop_select[2]`` at x = 311.1 um: 167 um of wire, 37.4 fF,
249 ps of slew at its output and 291 ps at the D pin. The route ECO
repairs with the extracted parasitics loaded, and a net that the repair
creates has none until it is routed, so the repair timed this buffer on a
free wire (-34.3 ps for the whole design after repair). The same kind of
buffer stood at the end of the eighth pass's -93.5 ps path (``wire19953``,
a BUFx2 on 39 fF). The stop's second ECO met the same blind spot in its
slew repair (runs/stop_eco6.rst). The path also carries two hold buffers
ahead of its fork and five ``BUFx12f`` wire buffers across the strip.

The ring's rows in runs/signoff.csv stay the eighth pass's, since this run
was not made with ``--record``.

Project checks
--------------

``scripts/own_checks.sh`` then ran on both levels' sign-off netlists and
SPEF: 15 passed, 9 failed.

=====================  ======================================================
Check                  Result
=====================  ======================================================
flat timing            setup at the slow corner -196.8 ps in func (200
                       endpoints) and mbist (202), ``u_cfg_bus.stop_select[2]``;
                       stop 0's answers into ``u_cfg_bus.req_wdata`` -183.2 ps;
                       into the stops -44.4 ps at worst (stop 2). Hold at the
                       fast corner -36.9 ps in func and mbist
                       (``client_rsp_ready[7]`` into stop 7, 163 endpoints),
                       -24.8 ps in shift (77). Shift at the slow corner passes.
port clocks            func and mbist fail: stop 2's client port registers
                       61.9 ps (slow) and 67.7 ps (fast) off the ring's mean,
                       against 50 ps; shift passes
SRAM slack             func 82.1 ps into the macros flat (eighth pass 69.5),
                       mbist 189.2 ps; pass
SLVT share             stop 12.0%, top 17.9%, all 12.5%; pass
summed IR              2.27% (VDD 2.06%, VSS 2.27%); pass
scan shift             8 stop chains and 68 top chains; pass
gate-level MBIST       1,286 cycles, the faulty macro alone failed; pass
four-state reset,      pass
scan paths, stop
floorplan
=====================  ======================================================

Against the eighth pass, the route ECO's buffer made the worst setup path
twice as bad, while the stops' client inputs improved (flat -95.1 to
-44.4 ps) and hold into the stops got worse (-26.3 to -36.9 ps), following
the spread of the stop taps (port clocks 55.5 to 61.9 ps).
