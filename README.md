# Ariege-HWQ hardware queue ring

The hardware queue ring carries producer-to-consumer FIFO traffic between the
eight DSP and accelerator clusters of a 5G small-cell baseband SoC. Eight ring
stops (`hwq_stop`, one partition hardened once and placed eight times, each
with eight 128x64 SRAMs) sit in one row of a strip about 11:1, and the top
(`hwq_ring`) adds the return path, the NoC gateway, the MBIST controller and
the register port. The target is ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C).

![The routed top of the sixth pass: eight stops in a row, the south strip, the east block and the M9 straps](runs/hwq_ring.png)

**Status: not signed off.** Both levels are built from synthesis to GDS by
`make` (the stop with its chained ECO, the top on the stop's views), and the
RTL is frozen. The stop's full `signoff` run after its third ECO ends in
SIGNOFF OPEN: 25 checks pass, setup passes in every mode, and hold (-9.82 ps
at two scan inputs) and slew (one pin) stand in `signoff/pending`
(runs/stop_eco3.rst). The top's sixth pass, built by the committed flow,
places the NoC port registers at their pins and buffers the scan outputs:
port register skew now passes (13.9 ps against 50 ps) and the slew misses
fell from 266 pins to 159. Its full `signoff` run ends in SIGNOFF FAIL with
21 checks passing: the router left two violations by the NoC registers (an
M4 spacing and an M6 short to VSS), which fail routing, DRC and LVS, and
setup misses by 77.3 ps in func and 507.9 ps in mbist, whose paths no
repair stage sees (runs/ring_pass6.rst). The fifth pass had routed clean
(runs/ring_pass5.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, lowest stop, writes and reads per 100 cycles | at least 66.66 | 70.83 | bench `test=workload` |
| Write latency, handshake to the read that returns it | at most 20 | 15 | bench `test=latency` |
| Read latency | at most 4 | 4 | bench `test=latency` |
| MBIST, all 64 macros in parallel | under 4,000 cycles | 1,286 | bench `test=mbist`; gate level on the sixth pass's top with the stop after its third ECO, `scripts/gate_mbist.sh` |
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
| SLVT share | at most 35% of cells | stop 11.4%, top 16.7%, all 11.8% (sixth pass with the stop after its third ECO) | `scripts/check_targets.tcl` |
| Top setup and hold, extracted, with the stops' views | no negative slack | sixth pass: setup -77.3 ps in func (stop 0's configuration answers; the client ports into the stops -75.4 ps, the NoC inputs -37.6 ps) and -507.9 ps in mbist at the slow corner; hold -22.9 ps at the fast corner into the configuration answer registers, -8.7 ps in shift into stop 7 (pending) | top `signoff`, runs/ring_pass6.rst |
| Flat timing, every mode, slow and fast | no negative slack | sixth pass: setup -81.4 ps (func, `client_wr_valid[5]` into stop 5, 435 endpoints) and -508.4 ps (mbist) at the slow corner; hold -25.8 ps at the fast corner (`client_rsp_ready[7]` into stop 7, 437 endpoints), -22.9 ps in shift, -14.0 ps at the slow corner; shift setup passes | `scripts/flat_timing.tcl`, runs/ring_pass6.rst |
| Functional SRAM setup slack, 64 macros | at least 50 ps | func: 69.5 ps flat (sixth pass, all 64 macros), 63.7 ps stop alone; mbist 189.7 ps flat | `scripts/sram_slack.tcl`, runs/ring_pass6.rst |
| Top routing, DRC, LVS | clean | sixth pass: 2 router violations (M4 spacing and M6 short to VSS at x = 1,113 um), the same 2 places as DRC markers in the 249 of 1,243 windows drawn, and the short in LVS (pending); the fifth pass was clean | top `signoff`, runs/ring_pass6.rst |
| Top static IR drop, and summed with the stop's | 2.25%, 3% summed | VDD 1.74%, VSS 1.88%; summed VDD 2.05%, VSS 2.30% (sixth pass) | top `signoff`, `scripts/check_targets.tcl`, runs/ring_pass6.rst |
| Top port register skew, clock-pin slew | 50 ps, 60 ps | 13.9 ps (slow), 8.1 ps (typical), 5.4 ps (fast); 1 clock pin at 60.1 ps (pending) | top `signoff`, runs/ring_pass6.rst |
| Top slew | 320 ps | sixth pass: 159 pins over at the slow corner, worst 482.5 ps (266, worst 7,378 ps, in the fifth) (pending) | top `signoff`, runs/ring_pass6.rst |
| Scan shift on the final netlists | every chain | 68 top chains and 8 stop chains pass (sixth pass, the stop after its third ECO) | `scripts/scan_shift.sh`, runs/ring_pass6.rst |

The stop's figures are from its full `signoff` run on the final database
after its third ECO (runs/stop_eco3.rst). The top's sign-off figures are from
its full `signoff` run on the final database of its sixth pass, built by the
committed flow on those stop views and recorded in runs/signoff.csv
(runs/ring_pass6.rst). Rows that name the fifth, third or second pass give
checks that were not run again on the sixth (runs/ring_pass5.rst,
runs/ring_pass3.rst, runs/ring_pass2.rst). The project checks of `make signoff`
(`scripts/own_checks.sh`, which now runs its steps side by side) ran on the
sixth pass: 18 passed and 6 failed, the six flat timing runs. The port
clocks pass in every mode at both corners (49.0 ps off the mean at the slow
corner against 50 ps), and so do the SRAM slack, SLVT share, summed IR,
scan shift, gate-level MBIST and four-state reset checks.

## Running it

The test command, run by CI on every landing:

    make test

It runs the testbench and mutants through `signoff` at both levels, the stop's
flow through global placement with its checks, the early sign-off runs of both
levels and the four-state reset check, and ends with a line `N passed, N
failed`. A clean checkout of commit 54581ab with an empty HOME passed all
five in 658 s on this machine.

Other targets: `make signoff` (both levels to GDS and their views, `signoff`
at each and the project's own checks, hours, outside CI), `make stop-final
stop-views` and `make ring-final ring-views` (each level to GDS and its
hand-off views: LEF, Liberty per corner, netlist, SPEF per corner, SDC per
mode), `make model` (Murphi protocol models, outside CI, installs Debian's
`rumur`), `tb/run_bench.sh` (the bench alone, in Verilator).

Each stage saves a database and runs again only when the content of its
inputs changes. Stages run at fixed thread counts (the stop 8, the top 4, the
top's detailed route 12), so a rerun repeats a result.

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

- Top routing: the sixth pass's router left two violations after 29
  iterations, an M4 spacing and an M6 short to the power grid at
  x = 1,113 um among the NoC input registers, which the pass now places in
  columns above the pin wall; they fail routing, DRC and LVS. A seventh
  pass with SLVT hold buffers and MBIST setup repair did not converge
  (3,068 violations after five iterations) and was stopped
  (runs/ring_pass6.rst).
- Top MBIST setup: -507.9 ps at the slow corner from `u_mbist.element[1]`
  to the command register. No repair stage times the MBIST paths, since
  each holds `bist_mode` at 0, the one place where the func and mbist SDCs
  differ; the controller's gates keep their synthesis sizes. A trial of
  the tree and global-route stages with `bist_mode` free for setup repair
  took the command register's inputs from -283.9 ps to -0.9 ps on the
  placement estimate with no more hold buffers; it is not yet routed
  (runs/ring_pass6.rst).
- Top functional setup at the slow corner: -77.3 ps on stop 0's
  configuration answers (about 1,000 um in one cycle), -64.7 ps in the
  egress output mux, and the NoC inputs at -37.6 ps, whose RVT hold buffers
  (for the fast corner, where the input delay counts from a register at
  the mean with no common-path credit) cost setup at the slow one.
- Client ports into the stops: -75.4 ps (`client_rsp_ready`) at the slow
  corner with the stops' views. The stop closes these paths with 6.3 ps
  at its own level; the top's reference register, with the 5% derate on
  about 1.2 ns of latency, takes about 80 ps more, so the stop needs that
  margin in its own constraints (a stop rebuild).
- Top clock: port register skew passes (13.9 ps); one clock pin at 60.1 ps
  against 60 ps at the typical corner. Once routed, the trunk's west end
  still arrives before its east end: the router put the west trunk nets
  partly on M6 and M7 and the east ones on M4 (runs/ring_pass6.rst), and
  the flow cannot yet tell it which layers a clock net takes. The clock ECO
  on the routed database (flow/ring/clock_eco.tcl, `make ring-clock-eco`,
  not chained) stays out of the chain (runs/ring_pass5.rst).
- Top hold: -22.9 ps at the fast corner from the core reset and the
  register bridge into the configuration answer registers (8 endpoints),
  -8.7 ps in shift into stop 7's `scan_in` at the typical corner.
- Top slew: 159 pins over 320 ps (worst 482.5 ps), on routed nets; no
  stage repairs slew after the detailed route. The gated scan outputs now
  have their repeaters and port buffers.
- Stop: hold -9.82 ps at two scan inputs at the fast corner after the third
  ECO's reroute, and one pin at 374.7 ps against 320 ps of slew
  (runs/stop_eco3.rst). Two attempts at these three nets failed
  (runs/stop_eco4.rst): a separate fix session's router took the kept
  wires for obstacles, and a second route inside the ECO's session routed
  every net again and stopped on a net renamed between the two routes.
  Next: name the `scan_mode` tree's nets apart from their buffers when
  they are made, and give the hold repair a margin for the reroute (the
  largest change seen is 28 ps).
- Hold into the stops at the fast corner, flat: -25.8 ps from
  `client_rsp_ready[7]` into stop 7's client port (437 endpoints in func).
  The client ports are left out of the top's hold repair, since they lie on
  the stops' pins.
- 2,184 client ports without a buffer (the plan abuts them on the stop
  pins). Client outputs are left out of the top's hold repair.
- Sign-off's parasitics check counts the 2,184 abutted client nets as
  unannotated, since they have no wire at the top (a `tool:` row, tried
  again with signoff 1.6d on the fifth and sixth passes); the flat timing script accepts exactly those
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
  alike; the final stage renames the nets (637 in the sixth pass).
