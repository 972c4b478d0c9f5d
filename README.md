# Ariege-HWQ hardware queue ring

The hardware queue ring carries producer-to-consumer FIFO traffic between the
eight DSP and accelerator clusters of a 5G small-cell baseband SoC. Eight ring
stops (`hwq_stop`, one partition hardened once and placed eight times, each
with eight 128x64 SRAMs) sit in one row of a strip about 11:1, and the top
(`hwq_ring`) adds the return path, the NoC gateway, the MBIST controller and
the register port. The target is ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C).

![The routed top of the first full pass: eight stops in a row, the south strip, the east block and the M9 straps](runs/hwq_ring.png)

**Status: not signed off.** Both levels are built from synthesis to GDS by
`make` (the stop with its chained ECO, the top on the stop's views), and the
RTL is frozen. The stop's full `signoff` run ends in SIGNOFF OPEN: 25 checks
pass, and setup (-2.8 ps at one endpoint) and slew (67 pins, 66 of them on
the constant `scan_mode` net) stand in `signoff/pending`. The top runs
through placement, clock tree, global route (no overflow), a detailed route that this first pass stops after
8 iterations, fill, GDS and its views; its full `signoff` run fails in slack,
electrical, parasitics, routing, LVS, IR and clocks, with each miss listed in
`signoff/pending` and runs/ring_route.rst. Flat timing misses setup on the
strip's single-cycle paths of about 1,000 um and hold on the client ports,
and the read address into the register files keeps under 50 ps in func.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, lowest stop, writes and reads per 100 cycles | at least 66.66 | 70.83 | bench `test=workload` |
| Write latency, handshake to the read that returns it | at most 20 | 15 | bench `test=latency` |
| Read latency | at most 4 | 4 | bench `test=latency` |
| MBIST, all 64 macros in parallel | under 4,000 cycles | 1,286 | bench `test=mbist`; gate level on the final netlists of both levels, `scripts/gate_mbist.sh` |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants, stop and top | 26 of 30, 14 of 20 | stop 26 and 20, top 27 and 18 | `signoff --only mutants`; survivors in Open items |
| Stop cells (plan about 22,000) | size check 1.5 x 44,000 | 22,226 synthesized, 28,651 routed | runs/sizing.rst, runs/stop_final.rst |
| Top flops (four chains of 700) | at most 2,800 | 2,790 | top synthesis, runs/ring_stop_view.rst |
| Scan chains | at most 700 flops | stop 8 x 601, top 698, 698, 698, 696 | runs/stop_q28_place.rst, top placement log |
| Stop utilization | 53% | 59.1% routed | runs/stop_final.rst |
| Fabric aspect and channels | about 11:1, at most 12 um | 10.95:1, 4.05 um | runs/ring_place.rst |
| Stop setup, slow corner, extracted | no negative slack | -2.8 ps at one endpoint (pending) | runs/stop_final.rst, stop `signoff` |
| Stop hold, fast corner, extracted | no negative slack | +3.7 ps | stop `signoff` |
| Stop slew | 320 ps | 67 pins over, worst 411 ps (pending) | stop `signoff` |
| Stop clock-pin slew, port register skew | 60 ps, 50 ps | 41.6 ps, 46.5 ps | stop `signoff` |
| Stop static IR drop | 0.75% | 0.41% | stop `signoff`, runs/stop_ir.rst |
| Stop DRC, LVS, routing, equivalence, gate-level bench | clean, pass | clean, pass | stop `signoff` |
| SLVT share | at most 35% of cells | stop 11.0% routed, top 19.6% of 19,147 cells in its final netlist | runs/stop_final.rst, top `signoff` |
| Top setup and hold, extracted, with the stops' views | no negative slack | setup -265.6 ps (func), -727 ps (mbist); hold -36.5 ps on client ports (pending) | top `signoff`, runs/ring_route.rst |
| Flat timing, every mode, slow and fast | no negative slack | func setup -269.2 ps, hold -48.2 ps; mbist setup -728.0 ps; shift hold -813.7 ps | `scripts/flat_timing.tcl`, runs/ring_route.rst |
| Functional SRAM setup slack, 64 macros | at least 50 ps | func: read address 19.5 ps (56 of 64 under); mbist 188.5 ps | `scripts/sram_slack.tcl`, runs/ring_route.rst |
| Top routing, DRC, LVS | clean | 479 router violations, 40 shorts (capped route, pending); DRC 5,893 markers (pending): 5,596 V6 spacing from the top grid's via stacks, 235 M7 width, 62 at the pin wall | top `signoff` |
| Top static IR drop, and summed with the stop's | 2.25%, 3% summed | VDD 2.31%, VSS 2.71% (pending); summed VDD 2.64%, VSS 3.12% | top `signoff`, `scripts/check_targets.tcl` |
| Top port register skew, clock-pin slew | 50 ps, 60 ps | 50.5 ps, 60.7 ps (pending) | top `signoff` |
| Scan shift on the final netlists | every chain | 68 top chains and 8 stop chains pass | `scripts/scan_shift.sh` |

The stop's figures are from its full `signoff` run on the final database of
the rebuilt stop, recorded in runs/signoff.csv; the top's figures are from its full `signoff` run on the final database of its first pass, recorded there too, and from the project's checks on both levels' sign-off outputs (runs/ring_route.rst).

## Running it

The test command, run by CI on every landing:

    make test

It runs the testbench and mutants through `signoff` at both levels, the stop's
flow through global placement with its checks, the early sign-off runs of both
levels and the four-state reset check, and ends with a line `N passed, N
failed`. A clean checkout of commit 39646dd passed all five in 784 s on this
machine, with the project's target checks running beside it for its first six minutes.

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

- Stop: setup -2.8 ps at one queue-table clock-gate enable after the ECO's
  reroute, and 67 pins over the 320 ps slew limit, 66 of them on the
  `scan_mode` net, which case analysis holds constant so no repair buffers
  it (runs/stop_final.rst). Next: a buffer tree on `scan_mode` with the case
  lifted, as the top does, and one more ECO round.
- Register file read address: 13.4 to 96.3 ps of setup in func against the
  50 ps floor, in the stop alone and flat (56 of 64 macros). The macro clocks
  run about 80 ps ahead of the registers for the SRAM hold, and the read
  address comes from the queue table's pointers. Not analysed further yet.
- Top detailed route: stopped after 8 iterations for this pass (479
  violations, 40 shorts, at the east block's pin wall); uncapped it reached
  114 after 16 iterations and then climbed (runs/ring_route.rst).
- Top timing on the strip: configuration answers from stop 0 (-265.6 ps) and
  `scan_out` in func (-242 ps) each cover about 1,000 um in one cycle; the
  core reset into the MBIST command register mid-strip misses by 727 ps in
  mbist. An answer register stage in the strip would need 32 flops, and the
  top has 10 to spare under its 2,800.
- Hold on the client ports (down to -48 ps flat at the fast corner): the
  stops' registers arrive after the top's register mean at the fast corner,
  and the abutted pins leave the top no room for buffers. The stop's own
  constraints should take a margin on the client inputs' minimum delay, which
  needs the stop built again.
- Shift-mode hold in flat timing on the register bridge's crossing (-813.7 ps):
  the shift constraints have no exception for it.
- Top DRC: the top grid's M5-to-M8 via stacks carry no cut pitch, so their V6
  cuts break the 45 nm spacing (5,596 markers); the stops' stacks have one.
  235 M7 shapes are wider than 640 nm from x = 1,009 um, by stop 7's clock
  pin, not yet traced.
- Summed static drop VSS 3.12% against 3%, and flat, stop 0's answer
  register 58.0 ps off the mean clock arrival (50 ps bar) in func and mbist at
  the slow corner (`scripts/check_targets.tcl`).
- Top static drop VDD 2.31%, VSS 2.71% against 2.25%, top port skew 50.5 ps,
  one clock pin at 60.7 ps, 152 slew violations, and 2,184 client ports
  without a buffer (the plan abuts them on the stop pins).
- Sign-off's parasitics check counts the 2,184 abutted client nets as
  unannotated, since they have no wire at the top (a `tool:` row); the flat
  timing script accepts exactly those nets and requires all others.
- The top's timing with the stop's Liberty views is pessimistic at the stop
  boundary: the view's earliest clock tree path is a register file's clock,
  and setup checks into the stop take it (seen as 122 ps on scan inputs).
  Flat timing gives the figures that count.
- Mutant survivors (within the limits): stop 7, 12, 17, 20; top 15, 24, 29,
  102 and 109 (`signoff --only mutants`). Each still wants a better test.
- Flow tidying for the next top rebuild: the placement and clock tree stages
  name buffers and their nets alike (the final stage renames the nets), and
  a comment in `flow/ring/cts.tcl` still gives the old 10 ps window for
  hanging a group (the code takes 40 ps under and 15 over).

