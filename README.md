# Ariege-HWQ hardware queue ring

The hardware queue ring carries producer-to-consumer FIFO traffic between the
eight DSP and accelerator clusters of a 5G small-cell baseband SoC. Eight ring
stops (`hwq_stop`, one partition hardened once and placed eight times, each
with eight 128x64 SRAMs) sit in one row of a strip about 11:1, and the top
(`hwq_ring`) adds the return path, the NoC gateway, the MBIST controller and
the register port. The target is ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C).

![The top after its clock tree: eight stops in a row, the south strip and the east block](runs/hwq_ring.png)

**Status: not signed off.** The RTL, testbench, protocol models and
constraints have landed, the stop is routed to GDS with its views, and the top
is through its clock tree and global route. The stop's full `signoff` run ends in SIGNOFF
OPEN: 24 checks pass, and setup, slew and the static drop stand in
`signoff/pending` with their figures. The top is not
routed yet, so it has no GDS and no `signoff` run (see Open items).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, lowest stop, writes and reads per 100 cycles | at least 66.66 | 70.83 | bench `test=workload` |
| Write latency, handshake to the read that returns it | at most 20 | 15 | bench `test=latency` |
| Read latency | at most 4 | 4 | bench `test=latency` |
| MBIST, all 64 macros in parallel | under 4,000 cycles | 1,286 | bench `test=mbist`; gate level with the synthesized top, `scripts/gate_mbist.sh` |
| Coverage, both levels | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants, stop and top | 26 of 30, 14 of 20 | stop 26 and 20, top 27 and 18 | `signoff --only mutants` |
| Stop cells (plan about 22,000) | size check 1.5 x 44,000 | 22,226 synthesized, 28,366 routed | runs/sizing.rst, runs/stop_route.rst |
| Top flops (four chains of 700) | at most 2,800 | 2,782 | runs/ring_place.rst |
| Scan chains | at most 700 flops | stop 8 x 601, top 696, 696, 696, 694 | runs/stop_q28_place.rst, runs/ring_place.rst |
| Stop utilization | 53% | 54.6% placed, 58.8% routed | runs/stop_q28_place.rst, runs/stop_route.rst |
| Fabric aspect and channels | about 11:1, at most 12 um | 10.95:1, 4.05 um | runs/ring_place.rst |
| Stop setup, slow corner, extracted | no negative slack | -59.5 ps (pending) | runs/stop_route.rst, stop `signoff` |
| Stop hold, fast corner, extracted | no negative slack | -0.2 ps (pending) | runs/stop_route.rst, stop `signoff` |
| Stop clock-pin slew, port register skew | 60 ps, 50 ps | 47 ps, 45.7 ps | stop `signoff` |
| Stop static IR drop | 0.75% | VDD 0.754%, VSS 1.435% (pending) | stop `signoff` |
| Stop DRC, LVS, routing | clean | clean | stop `signoff` |
| Stop gate-level bench, equivalence | pass | pass | stop `signoff` |
| SLVT share | at most 35% of cells | stop 9.2% routed, top 17.8% synthesized | runs/stop_route.rst, top synthesis |
| Top setup and hold after global route and repair, stops as black boxes | no negative slack | -28.6 ps, -1.7 ps, no overflow | runs/ring_groute.rst |
| Top and flat timing, top IR drop, top DRC and LVS | as above | not run: no routed top | |
| Functional SRAM setup slack | at least 50 ps | not yet run on the routed stop | `scripts/sram_slack.tcl` |

The stop's sign-off figures come from its full run on the routed database
before ECO, recorded in runs/signoff.csv (runs/stop_route.rst tells the run);
the top's are estimates with the stops as black boxes.

## Running it

The test command, run by CI on every landing:

    make test

It runs the testbench and mutants through `signoff` at both levels, the stop's
flow through global placement with its checks, the early sign-off runs of both
levels and the four-state reset check, and ends with a line `N passed, N
failed`. A clean checkout took 14 minutes on this machine with nothing else running.

Other targets: `make signoff` (both levels to GDS, `signoff` at each and the
project's own checks, hours, outside CI), `make model` (Murphi protocol
models, outside CI, installs Debian's `rumur`), `make stop-final` and
`make ring-cts` (each level as far as its flow goes now), `tb/run_bench.sh`
(the bench alone, in Verilator).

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

- Stop: setup (-59.5 ps), slew (209 pins over 320 ps) and the static drop
  (VSS 1.435% against 0.75%) are pending. The scripted ECO
  (`flow/stop/eco.tcl`) met setup and hold before its incremental route
  crashed, so it is not yet part of `make stop-final`.
- Top: global route now finishes with no overflow, but setup misses by
  28.6 ps with the stops as black boxes, so detailed route has not started
  (runs/ring_groute.rst). With the stop's new Liberty view the top's repair
  runs out of buffers on `scan_in` wires and on hold, so the top has no
  routed database, GDS, views, `signoff` run or flat timing yet.
- The project's own checks on the final netlists (`make signoff` runs them
  through `scripts/own_checks.sh`) wait for both levels' sign-off outputs.
- RTL freeze is not declared yet, because the back end may still ask for RTL
  changes.
