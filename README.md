# Ariege-HWQ hardware queue ring

The hardware queue ring carries producer-to-consumer FIFO traffic between the
eight DSP and accelerator clusters of a 5G small-cell baseband SoC. Eight ring
stops (`hwq_stop`, one partition hardened once and placed eight times, each
with eight 128x64 SRAMs) sit in one row of a strip about 11:1, and the top
(`hwq_ring`) adds the return path, the NoC gateway, the MBIST controller and
the register port. The target is ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C).

![The routed top of the ninth pass with the signed-off stop's layout in each of the eight stops, drawn to scale in two halves: stops 0 to 3 and the west column above, stops 4 to 7 and the east block below. Each stop holds eight fakeregfile_128x64 macros; shading shows cell density, and the top's signal and clock wires are drawn over it (scripts/ring_png.py).](runs/hwq_ring.png)

**Status: not signed off, and release 1.0 has not been made.** The stop is
signed off (SIGNOFF PASS, runs/stop_eco6.rst), and its rebuild from the
committed sources signed off again with 28 checks and the same figures. The
top's latest full sign-off is the ninth pass, on an earlier stop: SIGNOFF FAIL
with 22 checks passing (runs/ring_pass9.rst). The fourteenth pass built the
top on the rebuilt stop's views through a detailed route that converged to 0
violations (runs/ring_pass14.rst); in the fifteenth its route ECO's router
stalled at 1,727 violations and the route fix stopped with GRT-0116, so no top
sign-off ran (runs/ring_pass15.rst). The flow now fences the gateway station's
output register and routes the whole design again from the guides after each
post-route repair. A build with both reached global route at -16.5 ps setup,
+5.3 ps hold and no overflow, and its detailed route converged to 0; its
route ECO then read the configuration answer chain at -184.7 ps after repair,
so that chain is the top's limit. The register bridge's reset fix changed
the top's RTL after all of those builds. The stop, rebuilt from the committed
sources on an empty build folder, signed off again with the same figures, and
the first top build on the fixed RTL reached global route at -12.3 ps setup,
+5.1 ps hold and no overflow (runs/reg_read_reset.rst). Every miss of the
ninth pass stands in `signoff/pending` with its figure and cause.

## Targets and results

Commits: the stop's sign-off ran at 254af6d, the ninth pass at 8b08a32 (the
route fix at 836c59d), the bench, coverage and mutants at 7d18091 (the
register bridge's reset fix, in a trial of `.ci/run` on a clean clone).
Figures marked *estimate* rest on the SRAM macro's typical-only view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, lowest stop, writes and reads per 100 cycles | at least 66.66 | 70.83, measured with one 64-entry queue per stop and T = 16 (at T = 16 the rate needs queues of 32 entries or more) | bench `test=workload` |
| Write latency, handshake to the read that returns it | at most 20 cycles | 15 | bench `test=latency` |
| Read latency | at most 4 cycles | 4 | bench `test=latency` |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants caught, of the draw and of the control mutants | 26 of 30, 14 of 20 | stop 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20 (7d18091); the three survivors are proved equivalent in func and mbist | `signoff --only mutants`, runs/mutants.rst |
| Cells, placed and routed (plan 22,000 a stop, 12,000 top, 188,000 in all) | reported | stop 30,362, top 21,234, all 264,130 (ninth pass) | `scripts/check_targets.tcl`, runs/ring_pass9.rst |
| Top flops (four chains of 700) | at most 2,800 | 2,790 | top synthesis |
| Scan chains | at most 700 flops | stop 8 x 601; top 698, 698, 698, 696; shift passes on every chain | `scripts/scan_shift.sh`, runs/ring_pass9.rst |
| Stop outline, utilization | 11,330 um2, 53% | 11,323 um2, 61% routed | runs/stop_eco5.rst |
| Top outline, aspect, channels | 118,000 um2, about 11:1, at most 12 um | 117,729 um2, 10.73:1, 4.05 um (twelfth pass floorplan) | runs/ring_pass12.rst |
| Stop setup and hold, extracted | no negative slack | setup +9.0 ps, hold +7.4 ps, every mode | runs/stop_eco6.rst |
| Stop slew, clock-pin slew, port register skew | 320, 60, 50 ps | 264.4, 41.4, 33.6 ps | runs/stop_eco6.rst |
| Stop static IR drop | 0.75% | VDD 0.31%, VSS 0.38% | runs/stop_eco6.rst |
| Stop DRC, LVS, routing, equivalence, gate-level bench | clean, pass | clean, pass | runs/stop_eco6.rst |
| Top setup and hold, extracted, with the stops' views | no negative slack | ninth pass: setup -195.8 ps, output hold -7.7 ps (pending); twelfth pass at global route: +0.2 ps, hold +5.6 ps | runs/ring_pass9.rst, runs/ring_pass12.rst |
| Flat timing, every mode, slow and fast | no negative slack | ninth pass: setup -196.8 ps, hold -36.9 ps (pending) | `scripts/flat_timing.tcl`, runs/ring_pass9.rst |
| Stop port budgets in the flat design | every stop pin inside the stop's signed-off input and output delays | not yet run on final netlists; development runs on synthesized and clock-tree netlists without parasitics only | `scripts/stop_budgets.tcl`, runs/stop_budgets.rst |
| Functional SRAM slack, 64 macros, flat | at least 50 ps | 82.1 ps in func, 189.2 ps in mbist (ninth pass), *estimate* | `scripts/sram_slack.tcl`, runs/ring_pass9.rst |
| Gate-level MBIST, 64 macros | under 4,000 cycles, a planted fault flags its macro | 1,286 cycles; each of the 64 planted faults flags exactly its own macro | `scripts/gate_mbist.sh`, runs/gate_mbist.rst |
| Top routing, DRC, LVS | clean | ninth pass: 3 router violations (two shorts), so routing and LVS fail (pending) | runs/ring_pass9.rst |
| Top slew, electrical | 320 ps, a buffer at every port | ninth pass: 14 pins over, 2,184 client ports without a buffer (pending); the twelfth pass buffers every client port | runs/ring_pass9.rst, runs/ring_pass12.rst |
| Top static IR drop, and summed with the stop's | 2.25%, 3% | VDD 1.75%, VSS 1.89%; summed 2.27% (ninth pass) | runs/ring_pass9.rst |
| Top port register skew, clock-pin slew | 50 ps, 60 ps | 10.2 ps, 47.3 ps (ninth pass) | runs/ring_pass9.rst |
| Port clocks, the stops' client port registers off the ring's mean | 50 ps | 61.9 ps slow, 67.7 ps fast (ninth pass, pending) | `scripts/check_targets.tcl`, runs/ring_pass9.rst |
| SLVT share | at most 35% of cells | stop 12.0%, top 17.9%, all 12.5% (ninth pass) | `scripts/check_targets.tcl` |

## Running it

The test command, run by CI on every landing:

    make test

It runs the testbench, mutants and coverage through `signoff` at both
levels, the stop's flow through global placement with its checks, the early
sign-off runs of both levels, the four-state reset check and the mutants'
equivalence runs, and ends with a line `N passed, N failed`.

`make` builds the hand-off views of both levels from a clean checkout (GDS,
LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) and the pin
orders, none of them committed. `make signoff` builds both levels, runs
`signoff` at each and the project's own checks (`scripts/own_checks.sh`); it
takes hours and runs outside CI. `make signoff SIGNOFF_RECORD=--record` also
writes each level's sign-off figures to runs/signoff.csv. Each stage saves a database and runs again
only when the content of its inputs changes, at a fixed thread count (the
stop 8, the top 4, the top's routing stages 12). `make model` runs the Murphi
protocol models and installs Debian's `rumur`. The integration notes
(doc/integration.rst) tell an integrator what to do with the views.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7
platform, Yosys with `read_slang`, SymbiYosys with z3, OpenSTA, Verilator,
Icarus Verilog, KLayout and, for the protocol models, rumur.

## Open items

- **The top's routed layouts predate the register bridge's reset fix**
  (d936b1a, runs/reg_read_reset.rst). The stop's RTL is unchanged and its
  sign-off stands. The top build on the fixed RTL has reached global route;
  its detailed route, route ECO, final stage and sign-off are open.
- **Return path across a minimum reset.** With `rst_n` held for the minimum
  four cycles and the top's synchronizer acting one edge after stop 0's, the
  last flit that the gateway sent before the reset reaches stop 0 after stop 0
  has left reset: a data flit counts in FLIT_DROPS, and a reserved or marked
  slot circulates with no owner until the next reset. Shown by
  `scripts/probe/return_reset.sh`, not mended (runs/reg_read_reset.rst).
- **The top is not signed off.** The build with the station's fence has
  routed to 0 violations; its route ECO's reroute (the first of the whole
  design from the guides), route fix, final stage and sign-off are open
  (runs/ring_pass15.rst). The route fix's incremental
  global route stopped with GRT-0116 on the fourteenth build; its cause is
  not known.
- **Client window.** The stop's budget leaves the top no share of the 400 ps
  client window, so the north band's buffer (about 25 ps, 46 ps at
  `client_rsp_ready`) comes out of the stop's margin. Flat timing on the
  fifteenth pass's probe decided it against the plan: `client_rd_valid` into
  the stops' credit registers misses by up to 50.2 ps at the slow corner,
  about 100 ps of it the derate of the reference register's and the capturing
  register's 900 ps clock paths, which get no reconvergence credit
  (runs/ring_pass15.rst).
- **Stop 0's configuration answers** cross about 1,000 um in one cycle. The
  answer registers' late clock group and the strip's repeaters brought the
  path from -183.2 ps flat (ninth pass) to -25.8 ps on the fifteenth pass's
  probe, but on the station build the route ECO reads it at -184.7 ps after
  repair. The RTL alternative, capturing the answer where the two chains join,
  has not been taken.
- **Router corner at x = 1,113 um.** The fourteenth pass's detailed route
  left no violation there (0 in 10 iterations); the route ECO's router still
  stopped twice with DRT-1231 in the gateway, so its retry stays
  (runs/ring_pass15.rst).
- **NoC input setup.** The six NoC data inputs that miss at the station
  build's global route (worst -16.5 ps) pass an HB4xp67 port buffer and two
  hold cells that are sized for hold alone.
- **Parasitics** at the top read the 2,184 abutted client nets as
  unannotated (a `tool:` row in the ninth pass); with the band every client
  net has a wire, so the row is to be tried again at the next top sign-off.
- The stop's second ECO repairs setup by sizing alone (RSZ-0074 on its
  buffering).
- The integration notes still give the ninth pass's figures.

Earlier passes' status and notes: runs/history.rst. Run table: runs/runs.csv.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `hwq_stop`, `hwq_ring`, units in `stop/` and `top/`, wrappers in `lib/` |
| `tb/` | self-checking testbench, reference model, the project's SRAM model |
| `model/` | Murphi models of the ring messages and the stop pipeline |
| `doc/` | specification, interface, design review, integration notes |
| `flow/` | synthesis configuration, constraints by mode, the Tcl stages of both levels |
| `signoff/` | sign-off configurations, the specification's limits, pending misses |
| `scripts/` | the project's own checks: floorplan, scan shift, gate-level MBIST, flat timing, stop port budgets, SRAM slack, targets; pin orders, pictures |
| `formal/` | equivalence runs of the surviving mutants |
| `tests/` | four-state reset check, gate-level testbenches, directed cases from the protocol models |
| `runs/` | run table, run records, layout pictures |

The RTL is frozen at commit 9d84c93; from there an RTL change needs a reason
from a report, a review finding or a failing test, stated in its commit and
in runs/. The register bridge has changed since, at d936b1a
(runs/reg_read_reset.rst).
