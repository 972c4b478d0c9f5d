Fifteenth pass: the fourteenth build's route ECO, and a fence for the gateway station
======================================================================================

``make ring-signoff SIGNOFF_RECORD=--record`` at d6817dc resumed the
fourteenth pass's build (runs/ring_pass14.rst) at the route ECO, since every
stage through the detailed route was saved. The route ECO ran in full and
ended with 1,727 router violations. The route fix then stopped with
GRT-0116, so the final stage, views, sign-off and project checks did not run.
Beside it, a separate build placed the gateway station's output register in a
fence of its own and ran through global route.

Route ECO on the fourteenth pass's routed database
--------------------------------------------------

The repair repeated the fourteenth pass's figures exactly at 12 threads:
extracted -140.6 ps setup and -4.9 ps hold; after the repair -35.2 ps
(TNS -200.9 ps) and +10.0 ps, no pin over the slew limit, 293 cells new or
resized (237 new, 56 resized, none moved otherwise) and 589 nets to route
again. The stage took 9,957 s.

The router stopped twice with DRT-1231 and the retry started it again each
time:

=========  =============================================================  ==========================================
attempt    violations after each iteration                                stop
=========  =============================================================  ==========================================
1          (not kept in the log)                                          DRT-1231, ``u_gateway.u_station.ring_out_flit[84]`` SE
2          7,787, 1,859                                                   DRT-1231, ``u_gateway.u_egress.g_entry[4].entry_q[114]`` SE
3          8,639, 2,658, 2,516, 1,784, 1,740, then 1,727 for 25           end of the 30 iterations
           iterations of 0 s each
=========  =============================================================  ==========================================

Each start is a full detailed route from the guides (track assignment of
110,812 vertical and 84,724 horizontal wires, a first iteration of about
20 minutes), not a route of the 589 nets alone. From the sixth iteration of
the third start the router changed nothing.

The 1,727 markers (``route_eco_drc.rpt``, binned by
``scripts/probe/eco_markers.py`` on dumps of the routed and the ECO
databases by ``scripts/probe/db_dump.tcl``; the script stops on a report it
does not read in full, which a one-line report showed):

- Type and layer: metal spacing 580 on M2, 336 on M1 and 208 on M6; shorts
  127 on M2; end-of-line keep-out 66 on M2, 60 on M4, 46 on M6; cut spacing
  50 on V5; the rest below 40 each.
- 916 name VDD or VSS (588 and 328).
- By place: 1,199 in the east block (x above 1,073 um), 504 in the south
  strip, 18 in the west column and 6 among the stops.
- By net: 756 name only a clock net that no change of the ECO touched, most
  of them the root nets of the gateway's gated clocks
  (``clknet_0_u_gateway.u_egress.g_entry[*].entry_clk``,
  ``...noc_out_clk``, ``...u_ingress.g_handle[*].read_clk``) against the
  rails on M1 and M2; 273 name only signal nets of new or resized cells; 424
  name such a net and one the ECO left alone; 151 an untouched clock net and
  an untouched signal net; 100 only untouched signal nets; 23 an untouched
  clock net and a changed signal net.

The detailed route stage on the same build, from the same guides and with the
same layer settings, converged to 0 in 10 iterations. The ECO's router runs
on a database whose other nets keep their wires, after an incremental global
route. Its markers fall on clock nets that no change touched and that the
detailed route had left clean, and from the sixth iteration of its last start
it changed nothing.
The ninth pass's route ECO ended the same way (1,650 after 30 iterations,
runs/ring_pass9.rst). The cause inside the router was not found in this
pass. The route ECO's reroute is the next item of the flow to change: a route
of every net from guides after the repair, as the detailed route stage does,
or a repair that only sizes after the detailed route, with the bulk of the
repair at global route.

Route fix
---------

On a fresh extraction of the ECO's database: setup -55.8 ps (TNS -749.4 ps),
hold +5.8 ps, 2 pins over the slew limit; 534 signal nets named in the
router's markers. Sizing gave -33.3 ps (TNS -108.6 ps, 6 endpoints, worst
``u_gateway.u_station.ring_out_flit[132]`` D) and +2.8 ps with 16 cells
resized. Its incremental global route then ended with GRT-0116 (congestion),
and the stage failed.

The worst endpoint after both repairs is a bit of the gateway station's
output register, which this build placed along the first return leg
(runs/ring_pass14.rst). The next section moves it.

Flat timing on the route ECO's database (probe)
-----------------------------------------------

The top has no final netlist in this pass, so the project's flat timing
(``scripts/flat_timing.tcl``) ran on a netlist written from the route ECO's
database (``route_eco.odb``, tap cells left out, the same net names as its
extraction) with the route fix's extraction of that database
(``route_fix.spef``, the kit's one extraction corner, read at both corners),
and the stop's sign-off netlist with its slow and fast SPEF from its views.
The router's 1,727 markers stand in that database, so every figure here is a
probe's. Only func ran; mbist and shift did not.

- Slow: setup -57.2 ps at 315 endpoints (TNS -6,078.7 ps), hold +6.3 ps.
  Worst: u_stop7's ``ring_out_flit[156]`` into
  ``u_gateway.u_station.ring_out_flit[134]`` (then -56.5 and -55.5 ps into
  other bits of the station).
- Slow, next: the client inputs ``client_rd_valid`` into each stop's
  ``u_client_port.credits``, -50.2 ps at stops 5 and 6, -45.9 ps at stop 1,
  -45.3 ps at stop 4. The worst path into each stop reads -23.9 ps (stop 2)
  to -50.2 ps. The client window open item is thereby decided against the
  plan. The full path (``scripts/probe/flat_path.tcl``, ``client_rd_valid[5]``)
  shows where it goes: the input delay's 400 ps start from the clock arrival
  of the register that ``at_mean_arrival`` chose (``u_stop2/write_data[40]``),
  which enters as the input's source latency, late-derated at 1,030.7 ps (the
  same pin reads 909.4 ps early-derated on the hold check), while the capturing
  register ``u_stop5/u_client_port.credits[1]`` is timed early-derated at
  923.7 ps, and the report credits 0.0 ps of reconvergence pessimism although
  both clock paths share the trunk to ``clktrunk_a``. About 100 ps of the miss
  is thus the derate of a 900 ps clock path on both sides; the port buffer
  takes 23.9 ps and the stop's own path, with nine BUFx2 hold buffers of its
  client window, about 455 ps.
- Fast: setup +219.5 ps, hold +7.4 ps (worst inside stop 4,
  ``head_data[14]`` into ``spare_data[14]`` SI); into the stops at least
  +10.9 ps (stop 7). The ninth pass missed hold by -36.9 ps there.
- The configuration answer chain (finding 2), by
  ``scripts/probe/answer_chain.tcl`` with the same inputs: stop 0 -25.8 ps
  (``cfg_rsp_rdata[1]`` into ``u_cfg_bus.req_wdata[1]``: about 980 ps of
  chain and repeaters, the answer registers' clock at 1,099.4 ps against
  1,068.9 ps at stop 0's register); stops 1 to 7 from +30.1 to +316.6 ps.
  The ninth pass read -183.2 ps flat on the same path. The layout's way (the
  answer registers' late clock group and the strip's repeaters) has brought it
  to -25.8 ps on this probe; the RTL's way, an RTL change after freeze with
  its interface, bench and review, was not taken while the layout's way stands
  this close. Finding 2 stays open until a final database shows it met.

The gateway station's fence
---------------------------

``flow/ring/floorplan.tcl`` gets a fence ``station`` at the east block's west
edge, x = 1,076 to 1,086 um, at the heights of stop 7's ``ring_out_flit`` pins
(y = 58 to 88 um), for the 160 bits of ``u_gateway.u_station.ring_out_flit``
and their 160 input gates. The probes ran in a separate build on the rebuilt
stop's final views, with the top's thread count (4).

- First version, return0's input gates still in return0's fence: global
  placement stalled at 18% overflow in the return0 and return1 fences from
  about iteration 300 and diverged at iteration 2,560 (GPL-0305). Both fences'
  cells were pulled apart: the input gates towards the station 340 um east,
  the registers towards the next stage.
- Second version, return0's input gates free (the rule still applies to every
  other fence): placement converged. The station's bits stand at x = 1,076.0
  to 1,084.3 um, y = 57.8 to 69.9 um; return0's input gates at x = 727.5 to
  818.1 um, median 769.6 um (16 of 161 west of x = 730 um).

==============================  ==========  ==========  =========  =========
Stage (second version)          setup       TNS         hold       overflow
==============================  ==========  ==========  =========  =========
placement (ideal clocks)        -122.8 ps   -823.7      -21.7 ps
tree repair, before             -287.5 ps               -209.0 ps
tree repair, after              -218.8 ps   -4,218.9    +5.9 ps
global route, before repair     -32.2 ps                -6.5 ps
global route, after repair      -16.5 ps    -34.8       +5.3 ps    0
==============================  ==========  ==========  =========  =========

- Placement's worst is the configuration answer chain (stop 2's
  ``cfg_rsp_valid`` into ``u_cfg_bus.req_wdata[30]``); the client inputs read
  -25.0 ps as in the fourteenth pass.
- The tree stage took 1,845 s, its repair 510 s (2,956 s in the fourteenth
  pass). 268 NoC delay cells; 131 of 132 NoC inputs meet hold by them
  (``noc_in_valid`` lacks 27.7 ps) and the hold repair closes the rest.
  The worst after the tree repair is again the answer chain.
- Global route took 758 s with no overflow. All six endpoints that miss are
  NoC data inputs into ``u_gateway.in_data`` (worst ``noc_in_data[75]``,
  -16.5 ps: an HB4xp67 input buffer of 132.5 ps and two hold cells of 53.1
  and 105.4 ps ahead of the register). No path of the station's register
  and none of the answer chain misses at global route.

Against the fourteenth pass at global route (-7.4 ps, the answer chain), the
worst is 9.1 ps lower, and the station's bits, which were the route ECO's
worst at -35.2 ps and the route fix's at -33.3 ps, no longer miss.

The build went on with the flow of this pass (``make ring-route`` in the
separate build, 12 threads for the routing stages):

- Detailed route: 9,176, 2,252, 1,993, 243, 100, 71, 51, 51, 25, 12, 3, 3
  and 0 violations in 13 iterations, 8,294 s. Iterations 5 to 7 ran on
  about one thread each (CPU time close to elapsed time), so their
  violations stood in one region; where was not recorded.
- Route ECO: extracted setup -207.3 ps and hold -2.6 ps; after its repair
  -184.7 ps (TNS -2,160.7 ps, 48 endpoints) and +9.2 ps, 2 pins over the slew
  limit, 313 cells new or resized, 560 nets changed or named. The worst is
  the configuration answer chain again (``u_cfg_bus.req_wdata[30]``), which
  met at global route: the extracted wires of the chain's 1 mm read far
  slower than the global route's estimate, and the setup sizing took it only
  from -187.1 to -184.7 ps. With the station's fence the configuration bus stands further
  east (median x = 1,093.8 um against 949.9 um in the fourteenth pass), so
  the chain is longer. Its full reroute from the guides (24,882 nets) was
  running when this record was written; no figure of it stands.

The station's fence closes its own path but moves the configuration bus, and
the answer chain (finding 2) becomes the build's limit after the route: the
layout's way does not hold on this build, which argues for the RTL's way
(capturing the answer where the two chains join) in the next pass.

Flow changes of this pass
-------------------------

- c7e760d: the station's fence, with return0's input gates free (above).
- 4a537bf: the route ECO and the route fix, whenever anything is to be
  routed again, take the wires of every routed signal and clock net and let
  the router route the design from the guides, as the detailed route stage
  does. The station build's route ECO is its first run; no figure of it
  stands yet.

Open
----

- The route ECO's router: a reroute that converges (see above).
- The station build's route ECO reroute, route fix, final stage, views,
  sign-off and project checks; its answer chain at -184.7 ps after the route
  ECO's repair.
- The NoC data inputs' setup at global route (-16.5 ps): their hold cells are
  sized for hold alone.
- The configuration answer chain (finding 2): -25.8 ps flat on the
  fourteenth build's probe, -184.7 ps after the station build's route ECO
  repair.
- The client inputs into the stops: up to -50.2 ps flat on the probe, about
  100 ps of it derate on the clock paths. The ways left are a shorter clock
  insertion at the top (on the client path above, the trunk reaches stop 5's
  tap at 671.7 ps early-derated and stop 2's at 775.5 ps late-derated) or a
  later clock at the stops' client registers within their hold window (flat hold into the stops at the fast corner keeps
  +10.9 to +46.6 ps on the probe); neither was tried.
- signoff/pending still gives the ninth pass's figures, the top's latest
  sign-off.
