Stop: a buffer on the long wire that the slew repair missed
=============================================================

After its second ECO the stop kept one pin over the 320 ps slew limit:
``u_station.ring_out_flit[27]`` D at 355.6 ps at the slow corner
(runs/stop_eco5.rst). The second ECO's slew repair counted it and changed
nothing.

Cause
-----

A query of the routed stop (``6_final.odb`` with its SPEF) showed a
two-pin net, ``net2961``, from ``place2962`` (``BUFx6f_ASAP7_75t_SL`` at
x = 9.0 um) to the flip-flop at x = 122.0 um: 113 um of wire, 38.9 fF. The
slew was 20.4 ps at the driver and 347.7 ps at the D pin, so the wire's
resistance makes it. The path itself met setup by 84.1 ps.

The second ECO repairs slew with the extracted parasitics loaded. The
resizer then has no wire estimate of its own:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   ...
       final |     +0.0% |       0 |       0 |             2 |         0
   [INFO RSZ-0034] Found 2 slew violations.

It finds the pin through the timer, but repairs the net on a wire load
model, which here holds the wire to be free, so it buffers nothing.

Fix
---

After ``repair_design``, the second ECO (flow/stop/route_eco.tcl) reads the
slew at every input pin and puts a ``BUFx6f_ASAP7_75t_L`` halfway between
the driver and each pin still over 280 ps (the limit less the spread that
the reroute brings: 361.9 ps before the earlier reroute, 355.6 ps after).
The legalizer places the buffer and the full reroute wires it. A
``report_check_types -max_slew`` comes first: read straight after the
repair, the pin's slew property gave 320.0 ps, where the report and the
next read gave 361.9 ps.

A first start of the stage without that report picked the same single pin,
and was stopped once its router had begun. The run below is of the committed
script.

Run
---

The stop's build was copied from the clean checkout's (runs/ring_pass9.rst)
and ``make stop-signoff`` was run at the stop's 8 threads, bound to 3 cores
for its first 55 minutes and to 9 after that, beside the top's route ECO. Every
stage up to the first ECO was kept by its key.

========================  ===================================================
Stage                     Figures
========================  ===================================================
extraction of the first   setup -12.9 ps, hold -10.3 ps
ECO's wires
repair                    1 pin over 280 ps, 1 buffer (``long_wire10345``
                          at x = 65.9, y = 47.7 um); setup +16.1 ps and hold
                          +10.0 ps after repair; 733 cells new or resized
reroute of all 29,580     15 iterations to 0 (15,329, 6,089, 6,303, 669, 244,
signal nets               170, 158, 119, 82, 62, 14, 10, 10, 1, 0), 1 h 44 min
========================  ===================================================

The full ``signoff`` run on the result passed slack and electrical in
every mode and corner, and failed only on the pending row for the slew pin
(``nothing fails under the pending row hwq_stop:electrical: remove the
row``), so the row was removed. The run again with ``--record`` is in
runs/signoff.csv.

==========================  ===============  ===============
Figure                      Second ECO       With the buffer
==========================  ===============  ===============
setup, func and mbist, SS   +18.6 ps         +9.0 ps
setup, shift, SS            not read         +112.1 ps
hold, every mode, FF        +8.2 ps          +7.4 ps
worst slew, SS              355.6 ps         264.4 ps
                            (1 pin over)     (``_37788_/A1``)
client_rsp_ready setup      +114.0 ps        +96.5 ps
client_wr_valid setup       +130.4 ps        +120.2 ps
client_wr_data setup        not read         +89.1 ps
client_rd_valid setup       +67.7 ps         +53.3 ps
client_rd_queue setup       +64.7 ps         +66.2 ps
client inputs hold, FF      +78.5 ps         +79.2 ps or more
cell area                   4,418.5 um2      4,419.2 um2
power                       27.0 mW          27.0 mW
==========================  ===============  ===============

Setup, hold and slew are the sign-off's. The client figures come from a
query of the final database with its SPEF and the flow's constraints
(flow/stop/timing.tcl), as in the second ECO's record; their budgets are
the stop's, 400 ps of input delay, not the top's windows.

The full reroute moved the whole stop's wires, so setup changed by more
than the one buffer does: the worst setup fell from +18.6 to +9.0 ps, and
the client inputs by 10 to 18 ps at the response and write channel. The
top has not been built on this stop. Its client ports read about 105 ps
worse at the top than at the stop (runs/stop_eco5.rst), so the read
request's +53.3 ps stays the one to watch there.
