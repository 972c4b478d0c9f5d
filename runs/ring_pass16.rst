Sixteenth pass: the top with the register bridge's reset fix, routed
====================================================================

The first top build on the fixed RTL (7d18091, the register bridge's reset
fix, runs/reg_read_reset.rst) on the rebuilt stop's views (row
``stop_rebuild15_signoff``) reached global route with the stage wrapper that
stops before the detailed route (``scripts/probe/upto_grt.sh``). Its stage
hashes equal those of the normal wrapper, so ``make ring-signoff`` at 8ac7f73
resumed it at the detailed route. The flow is that of the fifteenth pass
(the gateway station's fence, the full reroute from the guides after each
post-route repair) with one change, 8ac7f73: the incremental global route of
the route ECO and the route fix allows congestion, as the stop's route ECO
does, since the fourteenth build's route fix had stopped with GRT-0116.

Stages to global route
----------------------

=====================  ==============  =============  ==========  =========
Stage                  Setup WNS (ps)  TNS (ps)       Hold (ps)   Overflow
=====================  ==============  =============  ==========  =========
Placement (ideal)      -77.4           -839.3         -21.7
Tree repair            -180.4          -3,066.0       +4.4
Global route repair    -12.3           -34.1          +5.1        0
=====================  ==============  =============  ==========  =========

Detailed route
--------------

12 threads, 5,418 s. Violations after each iteration: 8,595, 2,228, 1,634,
162, 89, 37, 30, 30, 5, 5, 5, 4, 4, 3, 3, 3, 3, 5, 3, 3, 3, then 2 for the
last eight. The two left are M2 shorts at x = 740.5 um, y = 9.8 and 10.4 um
(``_01168_`` with ``_03169_``, ``_01192_`` with ``_03160_``), the column at
the return0 fence's east edge where an earlier build's global route had
overflowed (runs/ring_pass14.rst). Wire length 562,906 um, 280,762 vias.

Route ECO
---------

On the routed wires extracted: setup -126.2 ps, hold -15.7 ps. The slew
repair put 108 buffers on 100 nets and resized 11 cells; the setup sizing
(57 cells, 49 of them a faster threshold voltage, and 46 pin swaps) took TNS
from -2,158.6 to -1,679.8 ps but its worst from -123.9 to -136.1 ps, both at
``u_cfg_bus.req_wdata[28]`` (the configuration answer chain from stop 0);
why the sizing left its worst lower was not read. 183 hold buffers took hold
from -33.3 ps (``u_stop7/scan_in[7]``) to +4.1 ps. 357 cells new or resized,
635 nets changed or named in a violation. The incremental global route, now
allowed congestion, printed no message and wrote no congestion report (the
global router writes one only where cells overflow, as at the global route
stage), and the detailed router routed all 24,857 nets from the guides:
9,593, 2,692, 2,532, 781, 440, 314, 246, 196, 160, 92, 33, 33, 10, 10, 6, 2,
1, 1, 1 and 0 violations in 20 iterations, with no DRT-1231 stop. The stage
took 5,264 s.

Route fix
---------

On a fresh extraction of the route ECO's database: setup -141.7 ps (worst
``u_gateway.in_data[32]``, a NoC data input, TNS -3,102.0 ps), hold +4.0 ps,
7 pins over the slew limit. The setup sizing changed the threshold voltage
of 44 cells and swapped pins on 3, to -57.2 ps (worst ``u_stop1``'s
``client_rd_valid``, TNS -1,486.2 ps), and hold then stood at -16.9 ps: the
sizing has no hold guard, and this stage repairs no hold. 92 nets changed,
and the router routed all 25,465 nets from the guides again: 9,552, 2,745,
2,623, 569, 357, 334, 209, 176, 175, 135, 22, 13, 13 and 0 violations in
14 iterations; the stage took 3,451 s. Final stage 18 s, GDS 15 s, views
107 s and 60 s.

The answer chain between the stages, by ``scripts/probe/answer_nets.tcl``
(func, slow corner): on the detailed route's extraction stop 0's worst path
read -126.2 ps, against +84.4 ps for the same pins on the global route's
estimate. Net by net (``scripts/probe/net_layers.py`` for the routed
layers), the chain's long runs lie on M6 as the guides put them, and there
each extracts at about 1.5 times the estimate's capacitance and twice its
wire delay: 156.8 um of M6 at 43.0 fF and 49.9 ps against 29.0 fF and
25.5 ps, 171.9 um at 46.2 fF and 70.1 ps against 32.8 fF and 30.8 ps. Over
the path the wires take 404.1 ps extracted against 207.3 ps estimated, and
the cells 617 ps against 536 ps. The platform's layer RC (M6 0.176 fF/um)
comes from a correlation on other designs; the strip's answer bits run side
by side at minimum pitch. On the route ECO's rerouted database (with the
route fix's extraction) the same chain read -86.1 ps from stop 0 and
-13.1 ps from stop 1.

Sign-off
--------

``make ring-signoff`` (14 jobs) at 8ac7f73: SIGNOFF FAIL, 25 passed.

- Failed: routing, only because the pending row of the ninth pass's router
  violations no longer fails (the router left none); record, since
  ``runs/signoff.csv`` held the ninth pass's die area (1.153e+05 against
  1.1773e+05 um2).
- Open: slack, setup at the slow corner -98.4 ps in func and mbist (164
  endpoints), stop 0's ``cfg_rsp_valid`` into ``u_cfg_bus.req_wdata[28]``;
  hold at the fast corner -17.5 ps in every mode (19 endpoints),
  ``noc_in_queue[0]`` into ``u_gateway.in_queue[0]``, and -2.4 ps at the
  typical corner (``noc_in_data[112]``, 2 endpoints).
- Open: electrical, 7 pins over the 320 ps slew limit at the slow corner,
  worst ``wire18393/A`` at 338.1 ps; every port now has its buffer.
- Open: lvs, 108 n-wells reach no tap. The five that the check names stand
  at x = 1,105.2 and 1,110.6 um, y = 5.7 to 12.7 um, in row pieces between
  the power via stacks' placement blockages (0.7 um wide every 5.4 um from
  x = 1,091.4 um, y = 4.0 to 20.0 um), which the placement stage adds after
  the floorplan's tap cells. Those pieces (x = 1,102.9 to 1,107.6 and
  1,108.3 to 1,113.0 um) hold no tap cell; the nearest stand at x = 1,098.8
  and 1,123.1 um. The other 103 wells were not located. Shorts 0, opens 0.
- Passed, among others: parasitics (the ninth pass's ``tool:`` row no longer
  fails: the port band gives every client net a wire), drc, ir (VDD 1.75%,
  VSS 1.87%), clocks (port register skew 37.8 ps at the slow corner, clock
  pin slew 36.3 ps at the typical), equiv, gatesim, bench, coverage,
  mutants.

With the routing and parasitics rows removed and the other rows renewed in
``signoff/pending``, ``signoff run signoff/hwq_ring.toml -j 8 --record`` on
the same build ended SIGNOFF OPEN: 26 passed, open lvs, slack and
electrical with the figures above, and wrote ``runs/signoff.csv``.

Project checks
--------------

``scripts/own_checks.sh`` on both levels' sign-off outputs:

=================  ==========  ==========  ===================================================
Flat timing        setup (ps)  hold (ps)   worst
=================  ==========  ==========  ===================================================
func, slow         -102.5      +14.8       setup: stop 0's ``cfg_rsp_valid`` into
                                           ``u_cfg_bus.req_wdata[28]`` (902 endpoints)
func, fast         +152.7      -23.0       hold: ``noc_in_queue[0]`` into
                                           ``u_gateway.in_queue[0]`` (40 endpoints)
mbist, slow        -102.5      +14.8       as func
mbist, fast        +152.7      -23.0       as func
shift, slow        +149.1      +20.2
shift, fast        +319.8      -11.8       hold: ``noc_in_queue[0]`` (27 endpoints)
=================  ==========  ==========  ===================================================

Into the stops at the slow corner the client inputs miss: ``client_rd_valid``
into ``u_client_port.credits`` by up to -89.3 ps (stop 1), -87.1 ps (stop
3), -81.1 ps (stop 0); the fifteenth pass's probe read up to -50.2 ps.
Into stop 7 at the fast corner hold misses by up to -14.9 ps
(``client_rsp_ready[7]`` into ``u_client_port.tail_count[1]``).


The port clocks (``scripts/check_targets.tcl``) miss in func and mbist: the
top's clk port registers spread 175.3 ps at the slow corner, and stop 7's
``u_regs.cfg_rsp_rdata[0]`` stands 99.5 ps off the mean (67.9 ps at the
fast corner; the ninth pass read 61.9 and 67.7 ps). The stop port budgets
(``scripts/stop_budgets.tcl``), run on both levels' final netlists for the
first time, miss in every mode: the client inputs reach the stops after the
stop's 400 ps input delay, at stop 0 by up to 71.2 ps at the slow corner
(``client_wr_data[29]``) and 46.2 ps at the fast. SRAM slack passes (73.3 ps
in func, 186.6 ps in mbist, *estimate*); cells (stop 30,370, top 21,839,
all 264,799), SLVT share (12.2% in all) and IR drop summed with the stop's
(2.25% against 3%) pass. Scan shift passes on every chain (stop 8 x 601, top
698, 698, 698, 696), the gate-level MBIST runs 1,286 cycles and each of the
64 planted faults flags its own macro, and the four-state reset check and the
floorplan check pass. In all: 15 passed, 12 failed (the five flat timing
runs above, three budget runs and four port clock runs).

Open
----

- The configuration answer chain: the RTL's way (capturing the answer where
  the two chains join) or layer RC taken from this design's own extraction
  at placement and global route.
- Hold at the NoC inputs: the route fix's setup sizing needs a hold guard,
  or a hold repair after it.
- The n-wells: a tap cell in each row piece between the via stacks'
  placement blockages.
- The client window, the port clocks and the 7 slew pins.
