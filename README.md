# Ariege-HWQ hardware queue ring

The hardware queue ring carries producer-to-consumer FIFO traffic between the
eight DSP and accelerator clusters of a 5G small-cell baseband SoC. Eight ring
stops (`hwq_stop`, one partition hardened once and placed eight times, each
with eight 128x64 SRAMs) sit in one row of a strip about 11:1, and the top
(`hwq_ring`) adds the return path, the NoC gateway, the MBIST controller and
the register port. The target is ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C).

![The routed top of the eighth pass: eight stops in a row, the south strip, the east block and the M9 straps](runs/hwq_ring.png)

**Status: not signed off.** Both levels are built from synthesis to GDS by
`make` (the stop with its chained ECO, the top on the stop's views), and the
RTL is frozen. The stop's full `signoff` run after its third ECO ends in
SIGNOFF OPEN: 25 checks pass, setup passes in every mode, and hold (-9.82 ps
at two scan inputs) and slew (one pin) stand in `signoff/pending`
(runs/stop_eco3.rst). The top's eighth pass, built by the committed flow,
repairs the MBIST paths with the functional ones and ends with a post-route
ECO stage that repairs slew, setup and hold on the extracted wires and
routes the changed nets again. Its full `signoff` run ends in SIGNOFF OPEN
with 24 checks passing and none failing: routing, DRC and LVS are clean,
hold passes in every mode and corner, port register skew passes (8.2 ps
against 50 ps), and the MBIST controller's path (-507.9 ps in the sixth
pass) passes. Open: setup misses by 97.9 ps at the client ports into the
stops and by 93.5 ps into the gateway station, 5 pins over the slew limit,
one clock pin at 65.5 ps, the parasitics `tool:` row and the stop's own
open items (runs/ring_pass8.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, lowest stop, writes and reads per 100 cycles | at least 66.66 | 70.83 | bench `test=workload` |
| Write latency, handshake to the read that returns it | at most 20 | 15 | bench `test=latency` |
| Read latency | at most 4 | 4 | bench `test=latency` |
| MBIST, all 64 macros in parallel | under 4,000 cycles | 1,286 | bench `test=mbist`; gate level on the eighth pass's top with the stop after its third ECO, `scripts/gate_mbist.sh` |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants, stop and top | 26 of 30, 14 of 20 | stop 28 and 20, top 29 and 20 | `signoff --only mutants`; survivors in Open items |
| Stop cells (plan about 22,000) | size check 1.5 x 44,000 | 22,226 synthesized, 29,579 routed | runs/sizing.rst, runs/stop_eco3.rst |
| Top flops (four chains of 700) | at most 2,800 | 2,790 | top synthesis, runs/ring_stop_view.rst |
| Scan chains | at most 700 flops | stop 8 x 601, top 698, 698, 698, 696 | runs/stop_q28_place.rst, top placement log |
| Stop utilization | 53% | 59.9% routed | runs/stop_eco3.rst |
| Fabric aspect and channels | about 11:1, at most 12 um | 10.95:1, 4.05 um | runs/ring_place.rst |
| Stop setup, slow corner, extracted | no negative slack | +6.3 ps, every mode | runs/stop_eco3.rst, stop `signoff` |
| Stop hold, fast corner, extracted | no negative slack | -9.82 ps at two scan inputs (pending) | runs/stop_eco3.rst, stop `signoff` |
| Stop slew | 320 ps | 1 pin over, 374.7 ps (pending) | runs/stop_eco3.rst, stop `signoff` |
| Stop clock-pin slew, port register skew | 60 ps, 50 ps | 43.7 ps, 33.5 ps | stop `signoff` |
| Stop static IR drop | 0.75% | 0.42% | stop `signoff`, runs/stop_ir.rst |
| Stop DRC, LVS, routing, equivalence, gate-level bench | clean, pass | clean, pass | stop `signoff` |
| SLVT share | at most 35% of cells | stop 11.4%, top 17.1%, all 11.9% (eighth pass with the stop after its third ECO) | `scripts/check_targets.tcl` |
| Top setup and hold, extracted, with the stops' views | no negative slack | eighth pass: setup -97.9 ps at the slow corner in func and mbist (the client ports into the stops, 96 endpoints; -93.5 ps into the gateway station); the MBIST controller's path passes (sixth pass -507.9 ps); hold passes in every mode and corner (pending) | top `signoff`, runs/ring_pass8.rst |
| Flat timing, every mode, slow and fast | no negative slack | eighth pass: setup -95.1 ps (func and mbist, `client_wr_valid[1]` into stop 1, 314 endpoints) and -55.8 ps (`rst_n` to stop 0's reset synchronizer, every mode) at the slow corner; hold -26.3 ps at the fast corner (`client_rsp_ready[6]` into stop 6, 638 endpoints), -14.2 ps in shift, -6.3 ps at the slow corner (pending) | `scripts/flat_timing.tcl`, runs/ring_pass8.rst |
| Functional SRAM setup slack, 64 macros | at least 50 ps | func: 69.5 ps flat (eighth pass, all 64 macros), 63.7 ps stop alone; mbist 189.7 ps flat | `scripts/sram_slack.tcl`, runs/ring_pass8.rst |
| Top routing, DRC, LVS | clean | eighth pass: clean after the route ECO (the detailed route left 2 violations by the M5-to-M8 via stacks at x = 1,113 um; the ECO rerouted them with 1,181 changed nets); DRC on the 249 of 1,243 windows drawn | top `signoff`, runs/ring_pass8.rst |
| Top static IR drop, and summed with the stop's | 2.25%, 3% summed | VDD 1.74%, VSS 1.88%; summed VDD 2.05%, VSS 2.30% (eighth pass) | top `signoff`, `scripts/check_targets.tcl`, runs/ring_pass8.rst |
| Top port register skew, clock-pin slew | 50 ps, 60 ps | 8.2 ps (slow), 5.2 ps (typical), 6.2 ps (fast); 1 clock pin at 65.5 ps at the typical corner (pending) | top `signoff`, runs/ring_pass8.rst |
| Top slew | 320 ps | eighth pass: 5 pins over at the slow corner, worst 358.3 ps (sixth pass 159, worst 482.5 ps) (pending) | top `signoff`, runs/ring_pass8.rst |
| Scan shift on the final netlists | every chain | 68 top chains and 8 stop chains pass (eighth pass, the stop after its third ECO) | `scripts/scan_shift.sh`, runs/ring_pass8.rst |

The stop's figures are from its full `signoff` run on the final database
after its third ECO (runs/stop_eco3.rst). The top's sign-off figures are from
its full `signoff` run on the final database of its eighth pass, built by the
committed flow on those stop views and recorded in runs/signoff.csv
(runs/ring_pass8.rst). Rows that name the fifth, third or second pass give
checks that were not run again on the eighth (runs/ring_pass5.rst,
runs/ring_pass3.rst, runs/ring_pass2.rst). The project checks of `make signoff`
(`scripts/own_checks.sh`) ran on the eighth pass: 14 passed and 10 failed,
the six flat timing runs and the port clocks in func and mbist at both
corners (stop 1's client port registers 55.5 ps off the mean at the slow
corner and 50.0 ps at the fast one, against 50 ps; 49.0 ps in the sixth
pass). The SRAM slack, SLVT share,
summed IR, scan shift, gate-level MBIST and four-state reset checks pass.

## Running it

The test command, run by CI on every landing:

    make test

It runs the testbench and mutants through `signoff` at both levels, the stop's
flow through global placement with its checks, the early sign-off runs of both
levels and the four-state reset check, and ends with a line `N passed, N
failed`. A clean checkout of commit 1a38091 with an empty HOME passed all
five in 627 s on this machine.

Other targets: `make signoff` (both levels to GDS and their views, `signoff`
at each and the project's own checks, hours, outside CI), `make stop-final
stop-views` and `make ring-final ring-views` (each level to GDS and its
hand-off views: LEF, Liberty per corner, netlist, SPEF per corner, SDC per
mode), `make model` (Murphi protocol models, outside CI, installs Debian's
`rumur`), `tb/run_bench.sh` (the bench alone, in Verilator).

Each stage saves a database and runs again only when the content of its
inputs changes. Stages run at fixed thread counts (the stop 8, the top 4, the
top's detailed route and its route ECO 12), so a rerun repeats a result. The
top's route ECO extracts the routed database in a session of its own
(flow/ring/route_eco_extract.tcl), then repairs slew, setup and hold on
those wires, takes the wires of the changed nets and of the nets that the
detailed route's report names, and routes them again on the routed
database (flow/ring/route_eco.tcl); the final stage reads its result.

## RTL freeze

The RTL is frozen at commit 9d84c9364cf41800f79466625466802c118efa93. From
there on an RTL change needs a reason from a report, a review finding or a
failing test, stated in its commit and in runs/.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7
platform, Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout
and, for the protocol models, rumur.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `hwq_stop`, `hwq_ring`, units in `stop/` and `top/`, wrappers in `lib/` |
| `tb/` | self-checking testbench, reference model, the project's SRAM model |
| `model/` | Murphi models of the ring messages and the stop pipeline |
| `doc/` | specification, interface, design review, integration notes |
| `flow/` | synthesis configuration, constraints by mode, the Tcl stages of both levels |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks: floorplan, scan shift, gate-level MBIST, flat timing, SRAM slack, targets |
| `tests/` | four-state reset check, gate-level testbenches, directed cases from the protocol models |
| `runs/` | run table, run records, layout pictures |

## Open items

Every miss below also stands in `signoff/pending` with its figure, and the
run records in `runs/` give the diagnosis.

- Top functional setup at the slow corner: -93.5 ps from
  `u_gateway.in_queue[1]` into the gateway station's `ring_out_flit[133]`,
  through `wire19953`, a `BUFx2_ASAP7_75t_L` that the route ECO's slew
  repair put on 39 fF (197 ps of slew); its load `wire13374` is the worst
  of the 5 slew pins (358.3 ps).
- Client ports into the stops: -97.9 ps (`client_rsp_ready[1]`) at the slow
  corner with the stops' views, -95.1 ps flat, and hold -26.3 ps flat at
  the fast corner. The stop closes these paths with 6.3 ps at its own
  level, and its `client_rsp_ready` enters a clock gate enable whose clock
  runs 164 ps ahead of the stop's reference register. At the top the 5%
  derate on both sides of about 1.2 ns of latency, with no common-path
  credit against the reference register, takes about 120 ps of the window,
  so no shift of the top's clock mends both checks: the window has to come
  from the stop (its gates' clocks nearer the register mean, or margin in
  its own port budget, a stop rebuild) or from less latency in the top's
  trunk (490 ps from the `clk` pin to the middle of the strip).
- `rst_n` to stop 0's reset synchronizer: -55.8 ps flat in every mode
  against the top's `set_max_delay` of 1,000 ps without clock latency
  (six repeaters over about 1,000 um); the top's own run with the stop's
  view passes it (+246.2 ps), since the view counts the stop's clock
  latency at the pin.
- Top clock: port register skew passes (8.2 ps); one clock pin at 65.5 ps
  against 60 ps at the typical corner, and the project's port-clock check
  reads stop 1's client port registers 55.5 ps (slow) and 50.0 ps (fast)
  off the mean against 50 ps. Once routed, the trunk's west end
  still arrives before its east end: the router put the west trunk nets
  partly on M6 and M7 and the east ones on M4 (runs/ring_pass6.rst), and
  the flow cannot yet tell it which layers a clock net takes. The clock ECO
  on the routed database (flow/ring/clock_eco.tcl, `make ring-clock-eco`,
  not chained) stays out of the chain (runs/ring_pass5.rst).
- Top hold passes at the top's own sign-off; flat, with the stops'
  netlists, it misses by 6.3 ps at the slow corner (stop 6's
  `cfg_rsp_valid` into the configuration bus) and by 14.2 ps in shift at
  the fast corner, besides the client ports.
- Stop: hold -9.82 ps at two scan inputs at the fast corner after the third
  ECO's reroute, and one pin at 374.7 ps against 320 ps of slew
  (runs/stop_eco3.rst). Two attempts at these three nets failed
  (runs/stop_eco4.rst): a separate fix session's router took the kept
  wires for obstacles, and a second route inside the ECO's session routed
  every net again and stopped on a net renamed between the two routes.
  Next: name the `scan_mode` tree's nets apart from their buffers when
  they are made, and give the hold repair a margin for the reroute (the
  largest change seen is 28 ps).
- The client ports are left out of the top's hold repair, since they lie
  on the stops' pins.
- 2,184 client ports without a buffer (the plan abuts them on the stop
  pins). Client outputs are left out of the top's hold repair.
- Sign-off's parasitics check counts the 2,184 abutted client nets as
  unannotated, since they have no wire at the top (a `tool:` row, tried
  again with signoff 1.6d on the fifth, sixth and eighth passes); the flat timing script accepts exactly those
  nets and requires all others, and fails when one other net lacks its
  parasitics.
- The top's timing with the stop's Liberty views is pessimistic at the stop
  boundary: the view's earliest clock tree path is a register file's clock,
  and setup checks into the stop take it. Flat timing gives the figures that
  count.
- Mutant survivors: stop 7 and 20 and top 15 are equivalent while
  `bist_mode` is static (the capture register only reloads its own value,
  and extra macro reads are never captured). Stop 12 (bit 11 of the
  rejected-write counter) is now caught by the registers run, which makes
  2,050 rejected writes.
- The top's placement and tree stages still name buffers and their nets
  alike; the final stage renames the nets (637 in the eighth pass).
