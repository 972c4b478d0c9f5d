# Ariege-HWQ hardware queue ring

The hardware queue ring carries producer-to-consumer FIFO traffic between the
eight DSP and accelerator clusters of a 5G small-cell baseband SoC. Eight ring
stops (`hwq_stop`, one partition hardened once and placed eight times, each
with eight 128x64 SRAMs) sit in one row of a strip about 11:1, and the top
(`hwq_ring`) adds the return path, the NoC gateway, the MBIST controller and
the register port. The target is ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C).

![The routed top of the sixteenth pass with the signed-off stop's layout in each of the eight stops, drawn to scale in two halves: stops 0 to 3 and the west column above, stops 4 to 7 and the east block below. Each stop holds eight fakeregfile_128x64 macros; shading shows cell density, and the top's signal and clock wires are drawn over it (scripts/ring_png.py).](runs/hwq_ring.png)

**Status: not signed off, and release 1.0 has not been made.** The stop is
signed off (SIGNOFF PASS, runs/stop_eco6.rst), and its rebuild from the
committed sources on an empty build folder signed off again with 29 checks
and the same figures. The top's last complete sign-off is the sixteenth
pass, the first on the register bridge's reset fix (runs/ring_pass16.rst,
run at 8ac7f73): SIGNOFF OPEN with 26 checks passing, open lvs (108 n-wells
without a tap), slack (setup -98.4 ps on the configuration answer chain,
hold -17.5 ps at the fast corner on the NoC inputs) and electrical (7 pins
up to 338.1 ps over the 320 ps slew limit). The seventeenth pass
(runs/ring_pass17.rst, at 6caff0a) took the same routed database through
fill under the power via stacks and a hold and slew ECO; its sign-off run
passed 21 checks before it was cut off in the drc check: every n-well
reaches a tap, hold is met at every corner, setup misses by 97.7 ps, one
pin by 1.1 ps of slew, and one M3 spacing violation is left. Those misses
are listed in `signoff/pending`. The eighteenth pass (runs/ring_pass18.rst)
rebuilt both levels from empty: the stop signed off again with the same
figures, and the top, whose answer nets from stops 0 to 3 now keep a free
track on each side, was in detailed route when it was left.

## Targets and results

Commits: the stop's sign-off ran at 254af6d, the top's sixteenth pass at
8ac7f73 (runs/ring_pass16.rst), its seventeenth at 6caff0a (timing, routing,
LVS and slew below, runs/ring_pass17.rst), the bench, coverage and
mutants at cd1b050 (`make bench-stop bench-ring` in a CI run on a clean
clone, the bench with `rst_n` at its minimum of six cycles,
runs/reset_spread.rst; its MBIST runs require the specification's 1,286
cycles in MBIST_CONTROL and a count that advances with `clk` during the run).
Figures marked *estimate* rest on the SRAM macro's typical-only view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, lowest stop, writes and reads per 100 cycles | at least 66.66 | 70.83, measured with one 64-entry queue per stop and T = 16 (at T = 16 the rate needs queues of 32 entries or more) | bench `test=workload` |
| Write latency, handshake to the read that returns it | at most 20 cycles | 15 | bench `test=latency` |
| Read latency | at most 4 cycles | 4 | bench `test=latency` |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants caught, of the draw and of the control mutants | 26 of 30, 14 of 20 | stop 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20 (cd1b050); the three survivors are proved equivalent in func and mbist | `signoff --only mutants`, runs/mutants.rst |
| Cells, placed and routed (plan 22,000 a stop, 12,000 top, 188,000 in all) | reported | stop 30,370, top 21,839, all 264,799 (sixteenth pass) | `scripts/check_targets.tcl`, runs/ring_pass16.rst |
| Top flops (four chains of 700) | at most 2,800 | 2,790 | top synthesis |
| Scan chains | at most 700 flops | stop 8 x 601; top 698, 698, 698, 696; shift passes on every chain (sixteenth pass) | `scripts/scan_shift.sh`, runs/ring_pass16.rst |
| Stop outline, utilization | 11,330 um2, 53% | 11,323 um2, 61% routed | runs/stop_eco5.rst |
| Top outline, aspect, channels | 118,000 um2, about 11:1, at most 12 um | 117,729 um2, 10.73:1, 4.05 um (twelfth pass floorplan) | runs/ring_pass12.rst |
| Stop setup and hold, extracted | no negative slack | setup +9.0 ps, hold +7.4 ps, every mode | runs/stop_eco6.rst |
| Stop slew, clock-pin slew, port register skew | 320, 60, 50 ps | 264.4, 41.4, 33.6 ps | runs/stop_eco6.rst |
| Stop static IR drop | 0.75% | VDD 0.31%, VSS 0.38% | runs/stop_eco6.rst |
| Stop DRC, LVS, routing, equivalence, gate-level bench | clean, pass | clean, pass | runs/stop_eco6.rst |
| Top setup and hold, extracted, with the stops' views | no negative slack | seventeenth pass: setup -97.7 ps (configuration answer chain, client inputs), hold +3.1 ps at every corner (pending) | runs/ring_pass17.rst |
| Flat timing, every mode, slow and fast | no negative slack | sixteenth pass: setup -102.5 ps (answer chain; client inputs into the stops -89.3 ps), hold -23.0 ps (NoC inputs; into stop 7 -14.9 ps) (pending) | `scripts/flat_timing.tcl`, runs/ring_pass16.rst |
| Stop port budgets in the flat design | every stop pin inside the stop's signed-off input and output delays | sixteenth pass: the client inputs arrive after the 400 ps input delay, at stop 0 by up to 71.2 ps (`client_wr_data[29]`) (pending) | `scripts/stop_budgets.tcl`, runs/ring_pass16.rst |
| Functional SRAM slack, 64 macros, flat | at least 50 ps | 73.3 ps in func, 186.6 ps in mbist (sixteenth pass), *estimate* | `scripts/sram_slack.tcl`, runs/ring_pass16.rst |
| Gate-level MBIST, 64 macros | under 4,000 cycles, a planted fault flags its macro | 1,286 cycles; each of the 64 planted faults flags exactly its own macro | `scripts/gate_mbist.sh`, runs/gate_mbist.rst |
| Top routing, DRC, LVS | clean | seventeenth pass: 1 M3 spacing violation (pending), every n-well reaches a tap, no short or open; DRC cut off before it ended (the sixteenth pass's DRC passed) | runs/ring_pass17.rst |
| Top slew, electrical | 320 ps, a buffer at every port | seventeenth pass: 1 pin over at the slow corner, 321.1 ps (pending); every port buffered | runs/ring_pass17.rst |
| Top static IR drop, and summed with the stop's | 2.25%, 3% | VDD 1.75%, VSS 1.87%; summed 2.25% (sixteenth pass) | runs/ring_pass16.rst |
| Top port register skew, clock-pin slew | 50 ps, 60 ps | 37.8 ps, 36.3 ps (sixteenth pass) | runs/ring_pass16.rst |
| Port clocks, the stops' client port registers off the ring's mean | 50 ps | 99.5 ps slow, 67.9 ps fast, at stop 7's `u_regs.cfg_rsp_rdata[0]` (sixteenth pass, pending) | `scripts/check_targets.tcl`, runs/ring_pass16.rst |
| SLVT share | at most 35% of cells | stop 12.0%, top 14.6%, all 12.2% (sixteenth pass) | `scripts/check_targets.tcl` |

## Running it

The test command, run by CI on every landing:

    make test

It runs the testbench, mutants and coverage through `signoff` at both
levels, the stop's flow through global placement with its checks, the early
sign-off runs of both levels, the four-state reset check, the reset spread
runs and the mutants' equivalence runs, and ends with a line
`N passed, N failed`. The reset spread runs (`make reset-spread`) wrap the
testbench so that `rst_n` reaches each of the nine reset synchronizers at its
own delay, up to the 1,000 ps bound; since they force signals inside the
design, which the sign-off bench must not do, they run outside `signoff`.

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

- **The top is not signed off.** Its sixteenth pass, the first on the
  register bridge's reset fix, ran every stage and sign-off
  (runs/ring_pass16.rst); the seventeenth took its routed database through
  fill and a hold and slew ECO (runs/ring_pass17.rst). The misses below
  stand in `signoff/pending`. The build folder of both passes was lost with
  the machine; `make signoff` rebuilds them from the committed files.
- **Stop 0's configuration answers** cross about 1,000 um in one cycle:
  -98.4 ps at sign-off, -102.5 ps flat. Met at global route (+84.4 ps on the
  same pins), the chain's long M6 runs then extract at about 1.5 times the
  capacitance and twice the wire delay of the platform's layer RC, which
  comes from a correlation on other designs. The eighteenth pass gives the
  long answer nets of stops 0 to 3 a triple-spacing rule against that
  coupling (runs/ring_pass18.rst); its effect is not yet read. The ways left: the RTL's,
  capturing the answer where the two chains join; or the layout's, timing
  placement and global route with layer RC taken from this design's own
  extraction, so that the repairs see the delay that the route gives.
- **Client window.** The stop's budget leaves the top no share of the 400 ps
  client window. Flat timing misses by up to 89.3 ps into the stops' credit
  registers (`client_rd_valid`), and the client inputs reach stop 0 up to
  71.2 ps after the stop's input delay; about 100 ps of the flat miss was
  read on the fifteenth pass's probe as the derate of the 900 ps clock paths
  on both sides, with no reconvergence credit (runs/ring_pass15.rst).
- **NoC inputs: setup.** On the route ECO's extracted wires the worst setup
  was a NoC data input (-141.7 ps, `u_gateway.in_data[32]`); after the route
  fix's sizing and the hold ECO a few NoC data inputs still miss by about
  12 ps. Hold at the NoC inputs is met since the hold ECO.
- **Hold ECO's routing:** its full reroute left 4 M2 and M3 spacing
  violations among the NoC input hold buffers under the power via stacks
  after 30 iterations; sign-off reads 1. The hold fix (`make
  ring-hold-fix`, outside the chain) reroutes the design again with the last
  slew driver made faster; no run of it has ended.
- **Slew:** 1 pin over 320 ps at the slow corner, 321.1 ps.
- **Port clocks:** the top's port registers spread 175.3 ps at the slow
  corner; stop 7's answer register stands 99.5 ps off the mean.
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
| `tests/` | four-state reset check, reset spread runs, gate-level testbenches, directed cases from the protocol models |
| `runs/` | run table, run records, layout pictures |

The RTL is frozen at commit 9d84c93; from there an RTL change needs a reason
from a report, a review finding or a failing test, stated in its commit and
in runs/. The register bridge has changed since, at d936b1a
(runs/reg_read_reset.rst).
