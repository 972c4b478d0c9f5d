Stop: third ECO on the routed database
======================================

The ECO stage ran again on the same routed database (``make stop-final
stop-views``, 8 threads) with three changes against the second ECO
(runs/stop_eco2.rst):

- the ``scan_mode`` repeaters go, and the test enables get a placed tree:
  the port's buffer drives one BUFx12f for each half of the block, and each
  of those a BUFx6f at the middle of every 22 x 22 um tile that holds pins;
- the slew margin is 40 ps (was 20) and the setup margin 25 ps (was 15);
- the register files' clock pins get 85 ps of setup uncertainty (55 ps more
  than the clock's) for the setup repair only, so that it aims at 70 ps into
  the macros.

What the ECO did, from its log:

===========================  ==============  ==============  ======================
Step                         Before          After           Cells
===========================  ==============  ==============  ======================
scan_mode tree               4 repeaters     222 pins        24 tile and 2 half
                                                             buffers
slew repair, margin 40 ps    364 nets over                   319 buffers, 103
                                                             resized
read address into the        12.2 ps         81.2 ps         87 resized (whole
macros (setup)                                               setup repair)
setup, margin 25 ps          -42.8 ps        +26.2 ps
hold, margin 6 ps            -1.8 ps         +6.1 ps         16 buffers
client inputs, 60 ps early   -39.0 ps        +6.1 ps         592 buffers
===========================  ==============  ==============  ======================

1,135 cells changed. Every signal wire was routed again along the updated
guides (27,727 nets): 22 iterations, the last violation gone in the 22nd. The
final database has 29,579 cells (4,811 flops, 222 clock gates), 59.9% of the
core, and LVT 28.7%, RVT 59.9%, SLVT 11.4%.

The final netlist first failed sign-off: the tree's buffers and their nets
had the same names, so Yosys refused the netlist (``Cannot add cell
`\scan_mode_half0' because a signal with the same name was already
created``) and the SPEF read 26 nets as unannotated. The final stage now
renames such nets, as the top's does; the timing views came out byte for byte
as before.

Sign-off
--------

The stop's flow times ``scan_en`` free in every mode, so that its hold repair
covers the shift paths. Sign-off now holds it at 0 in func and mbist
(flow/sdc/hwq_stop_mission.sdc), as the top holds its own ``scan_en`` port
in those modes: with it free, the run read -13.8 ps of setup from
``scan_en`` at nine scan enables in func and mbist.

``signoff run signoff/hwq_stop.toml -j 6 --record`` on the final database:
SIGNOFF OPEN, 25 passed, power 26.8 mW, static drop 0.42%.

==============  ======  ===========================================================
Check           Result  Figure and cause
==============  ======  ===========================================================
slack           OPEN    setup passes in every mode (worst +6.3 ps); hold -9.82 ps at
                        the fast corner at ``u_station.eject_flit[59]`` SI (from
                        ``u_regs.request_addr[9]``) and -7.3 ps at
                        ``u_credit_table.g_handle[25].queue_q[2]`` SI, in every mode:
                        the reroute took them from the repair's 6 ps margin
electrical      OPEN    1 pin over 320 ps (was 53): 374.7 ps at
                        ``u_station.ring_out_flit[27]`` D, driven by a placement
                        BUFx6f across the logic band. The 53 test enables pass
clocks          PASS    clock-pin slew 43.7 ps, port register skew 33.5 ps
others          PASS    routing, DRC, LVS, equivalence, gate-level bench, parasitics,
                        IR, power, crossings, mutants
==============  ======  ===========================================================

``scripts/sram_slack.tcl -mode func -corner slow`` on the stop's sign-off
outputs: PASS, 63.7 ps into the macros (was 22.1 ps), 732.4 ps out of them,
hold 18.6 ps.

With the third pass's top netlist (whose stop pins are unchanged, the LEF
being byte for byte the same): ``scripts/scan_shift.sh`` passes (the stop's
8 chains in 801 shifts, the whole ring's 68 chains in 898), and
``scripts/gate_mbist.sh`` passes, 1,286 cycles, with the faulty macro alone
failing in its second run.

Flat, ``scripts/sram_slack.tcl -mode func -corner slow`` on the same pair of
netlists with both levels' sign-off SPEF: PASS, 69.7 ps into the macros (all
64 at 50 ps or more; second pass 28.2 ps with 24 under), 739.2 ps out, hold
24.5 ps. The exit deliverable of functional SRAM slack is met on this pair.
