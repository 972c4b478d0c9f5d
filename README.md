# Ariege-HWQ hardware queue ring

The hardware queue ring carries producer-to-consumer FIFO traffic between the
eight DSP and accelerator clusters of a 5G small-cell baseband SoC. Eight ring
stops (`hwq_stop`, one partition hardened once and placed eight times, each
with eight 128x64 SRAMs) sit in one row of a strip about 11:1, and the top
(`hwq_ring`) adds the return path, the NoC gateway, the MBIST controller and
the register port. The target is ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C).

![Placed top: eight stops in a row, return path and east block](runs/hwq_ring.png)

**Status: not signed off.** The RTL, testbench, protocol models, constraints
and both levels through placement have landed. Clock trees, routing, GDS and
the full `signoff` runs are still open (see Open items).

## Targets and results

| Target | Limit | Measured | Where it comes from |
|---|---|---|---|
| Sustained rate, lowest stop, writes and reads per 100 cycles | at least 66.66 | 70.83 | bench run `test=workload` |
| Write latency, handshake to the read that returns it | at most 20 | 15 | bench run `test=latency` |
| Read latency | at most 4 | 4 | bench run `test=latency` |
| MBIST, all 64 macros in parallel | under 4,000 cycles | 1,286 | bench run `test=mbist`; gate level on the synthesized top, `scripts/gate_mbist.sh` |
| Stop cells (plan about 22,000) | size check 1.5 x 44,000 | 22,234 at synthesis | runs/sizing.rst |
| Top flops (four chains of 700) | at most 2,800 | 2,779 | top synthesis |
| Scan chains | at most 700 flops | stop 8 chains, top 695 | flow logs, `scripts/scan_shift.sh` |
| Fabric aspect and channels | about 11:1, at most 12 um | 10.95:1, 4.05 um | top floorplan, `scripts/check_floorplan.tcl` |
| Stop placed WNS, slow corner, ideal clocks | no worse than -50 ps | +63.5 ps at QUEUES = 32 | runs/stop_q32_place.rst |
| SLVT share | at most 35% of cells | stop 10.6%, top 17.8% | placement and synthesis reports |
| Functional SRAM setup slack | at least 50 ps | not measured on a routed design | `scripts/sram_slack.tcl` |
| Static IR drop per rail | 3% in all, 0.75% stop, 2.25% top | not measured | signoff `ir` |
| Setup and hold, every mode and corner | no negative slack | not run | signoff `slack`, `scripts/flat_timing.tcl` |
| DRC and LVS | clean | not run | signoff `drc`, `lvs` |

## Running it

The test command, run by CI on every landing:

    make test

It runs the testbench and mutants through `signoff` at both levels, the stop's
flow through global placement with its checks, the early sign-off runs of both
levels and the four-state reset check, and ends with a line `N passed, N
failed`. It takes about 20 minutes on 8 threads.

Other targets: `make model` (Murphi protocol models, outside CI, installs
Debian's `rumur`), `make stop-place` and `make ring-place` (each level through
placement), `tb/run_bench.sh` (the bench alone, in Verilator).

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

- Clock trees, routing, GDS and hand-off views of both levels, then `signoff`
  in every mode at both levels and flat timing across them.
- Coverage at 90% of lines and branches, and RTL freeze.
