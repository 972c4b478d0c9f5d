Register read cut by rst_n
==========================

A register read that ``rst_n`` cut within the acknowledge window returned its
own ``reg_wdata`` as ``reg_rdata``. The specification allows ``reg_ack`` up to
three ``ctl_clk`` periods after ``rst_n`` falls for an access that was
performed before the reset (Hardware queue ring: specification, section
Resets), and ``reg_rdata`` is valid while ``reg_ack`` is high (interface,
section Ports), so such a read must return the register's value.

Failing test
------------

The reset crossing run (``test=reset_crossing``) now also reads RING_INFO
(0x0000008C) and stop 2's STOP_INFO (0x00001C02) with ``reg_wdata`` set to
``0xA5A5_00nn``, with ``rst_n`` falling 7.0 to 21.0 ns after ``reg_req`` rises
in 0.2 ns steps (71 offsets at five ``clk`` phases, 142 reads), and compares
``reg_rdata`` with the register whenever ``reg_ack`` rises. On the frozen RTL
(145c763 with the new sweep) it failed::

   error at cycle 8430: read of 9001, rst_n fell 7.00 ns after reg_req: reg_rdata a5a5003f, expected 0000008c (reg_wdata a5a5003f), reg_ack rose 10.50 ns after rst_n fell
   error at cycle 9725: read of 2205, rst_n fell 9.80 ns after reg_req: reg_rdata a5a5005b, expected 00001c02 (reg_wdata a5a5005b), reg_ack rose 12.70 ns after rst_n fell
   rst_n read sweep: 18 reads acknowledged before rst_n fell (0 wrong), 110 up to 12.70 ns after it (91 wrong), 14 made after the reset (0 wrong)
   BENCH FAIL: 91 errors, first: read of 9001, rst_n fell 7.00 ns after reg_req: reg_rdata a5a5003f, expected 0000008c (reg_wdata a5a5003f), reg_ack rose 10.50 ns after rst_n fell

RING_INFO read wrong at every offset from 7.0 to 13.6 ns and STOP_INFO,
whose answer comes two cycles later, from 9.8 to 21.0 ns.

Cause
-----

The bridge's acknowledge level is on the reset's port step, and its
``waiting`` flag and settle count were on the core step. On the port step the
acknowledge level falls while the settle count still reads full, so for one
cycle ``bus_request = request_seen & settled & ~waiting & ~acknowledge_level``
is 1 with the read's request level still high. On the core step the
configuration bus's answer register, which has no reset so that the answer
holds under the ``ctl_clk`` sample, loads ``request_wdata`` over the answer.
``ctl_clk`` then sees the acknowledge that crossed before the reset and takes
the write data.

Fix
---

The settle count is now on the port step (``rtl/top/hwq_reg_bridge.sv``), so
``bus_request`` falls with the acknowledge level and stays low until 15 cycles
after release. The answer register is then written by no request until
``ctl_clk`` has taken the answer. A new assertion, ``a_no_request_in_reset``,
checks that no bus request is made while the core step is in reset.

A first form of the assertion checked ``port_rst_n``. That wire falls one
cycle before the port step acts, so it also fired on a request made in the
last normal cycle, which the core step then clears and which is made again
after the wait. The landed form checks ``core_rst_n``.

======================================  ==================  ==================
Bench, 12 runs, Verilator, 1 ns clk     Frozen RTL          With the fix
======================================  ==================  ==================
Reads wrong within the window           91 of 110           0 of 110
Reads wrong before the fall, after      0 of 18, 0 of 14    0 of 18, 0 of 14
Runs passing                            11 of 12            12 of 12
``test=reset_crossing`` time            1.1 s (no sweep)    2.1 s
All runs                                                    24.8 s
======================================  ==================  ==================

The assertion was also run on the unmended settle count with the sweep in
place: it stopped the run at the first disturbed write of the write sweep
(``[114000] %Error: hwq_reg_bridge.sv:159: Assertion failed in
hwq_tb.dut.u_reg_bridge.a_no_request_in_reset``).

Other places of the same pattern
--------------------------------

Every RTL file was read for a register on a port step that core-step logic,
a register without reset, an SRAM or another domain reads in the cycle
between the two steps. A small Verilator bench of the bridge, the
configuration bus, the control registers and the top's synchronizers
confirmed the fix over 2,600 reads. Places read and found harmless: the
stops' ``cfg_rsp_valid`` (the top's ``waiting`` stays set, no acknowledge is
raised and the access is made again after the wait), the client ports' readys
and response valid, the gateway's ``noc_in_ready``, the egress
``noc_out_valid``, the ``ctl_clk`` side of the bridge, and skew between the
top's and the stops' synchronizers on the configuration bus, MBIST and the
ring hops. Shift mode was not analysed.

One harmful case of another kind was found and is not mended here. The
return stages each copy their reset one cycle late, so the last flit that the
gateway sends before the top's core step reaches stop 0 on stop 0's last
reset edge, with no margin. When the top's synchronizer acts one edge after
stop 0's (``rst_n`` skew within the integration notes' bound, or
metastability) and ``rst_n`` is held for the minimum of four cycles, stop 0
takes that flit on its first normal edge. The ring-only bench
``scripts/probe/return_reset.sh`` (Verilator, the RTL's station, return stage
and synchronizer modules) shows it at 300, 600 and 900 ps of skew with the
flit on the gateway's input three cycles after the first edge, and not at
0 ps or with a five-cycle reset (112 cases, 6 with a slot after reset)::

   top_delay_ps=300 low=4 offset=3 marked=0: valid or marked slots leaving stop 0 after reset 0, ejects at stop 3 after reset 1
   top_delay_ps=300 low=4 offset=3 marked=1: valid or marked slots leaving stop 0 after reset 4, ejects at stop 3 after reset 0

An unmarked flit is ejected at its stop, which drops it because every queue
resets disabled, and counts it in FLIT_DROPS (read from the RTL, not
simulated at the full ring). A reserved slot or a marked flit has no owner
and circulates until the next reset, which takes one of the ring's 12 slots.
The effect on the sustained rate was not simulated, and the project's
testbench has no run for this case.

Layout
------

The change lies in the top's register bridge. The stop's RTL is unchanged,
so its sign-off stands: its rebuild from the committed sources on an empty
build folder signed off again with the same figures (SIGNOFF PASS, 29
checks, setup +9.0 ps, hold +7.4 ps). Every top layout up to the fifteenth
pass predates the fix. The first top build with it (7d18091, on that stop's
views) reached global route:

=====================  ==============  =============  ==========
Stage                  Setup WNS (ps)  TNS (ps)       Hold (ps)
=====================  ==============  =============  ==========
Placement (ideal)      -77.4           -839.3         -21.7
Tree repair            -180.4          -3,066.0       +4.4
Global route repair    -12.3           -34.1          +5.1
=====================  ==============  =============  ==========

Global route has no overflow. Its worst endpoints are the egress
``noc_out_valid`` (-12.3 ps) and NoC data inputs (-8.3 ps and less).

The same build then ran every later stage and the top's sign-off at 8ac7f73
(runs/ring_pass16.rst): detailed route, route ECO and route fix each routed
the design to 0 violations in the end (the detailed route left 2), and
sign-off ended SIGNOFF FAIL with 25 checks passing. Routing, DRC, shorts and
opens, equivalence, the gate-level bench and the parasitics check pass. The
misses stand in ``signoff/pending``: setup -98.4 ps on the configuration
answer chain, hold -17.5 ps at the fast corner on the NoC inputs, 7 slew
pins up to 338.1 ps, and 108 n-wells without a tap. No violated path in the
sign-off's timing reports (every mode and corner) starts or ends in the
register bridge.
