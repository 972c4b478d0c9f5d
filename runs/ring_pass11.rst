Eleventh pass: the top on the signed-off stop, through global route
=====================================================================

The stop's second ECO with the long-wire buffer (runs/stop_eco6.rst)
changed its Liberty views, SPEF, netlist and latency files; its abstract
LEF came out byte for byte as before. So the top's floorplan and power grid
were kept by their keys, and placement and everything after it ran again.

The stages ran in a second checkout of the flow at commit 8b08a32 plus the
stop's change, with the top's own thread counts, at the lowest scheduling
priority beside the ninth pass's route fix and the stop's sign-off. They
stopped before the detailed route, which did not fit in the time left.

=============  ========  =================================================
Stage          Time      Figures
=============  ========  =================================================
placement      1,151 s   setup -10.2 ps (TNS -38.1 ps), hold -39.8 ps,
                         ideal clocks
clock tree     2,664 s   mean register arrival 1,048.2 ps against
                         1,044.1 ps at the stops' registers (ninth pass
                         1,041.7 against 1,037.6)
tree repair    235 s     before: setup -141.3 ps, hold -260.4 ps;
                         after: setup -81.1 ps (TNS -4,456.4 ps), hold
                         +5.6 ps (ninth pass -93.4 ps, TNS -2,148.5 ps,
                         +1.8 ps)
global route   416 s     before repair: setup -151.6 ps, hold -0.2 ps;
                         after: setup -93.4 ps (TNS -884.7 ps), hold
                         +1.0 ps (ninth pass -69.6 ps, TNS -1,630.7 ps,
                         -13.0 ps)
=============  ========  =================================================

The times are long because of the priority; the ninth pass took 148 s,
1,512 s, 198 s and 333 s.

Worst paths after global route
------------------------------

================================================  ==========
Endpoint                                          Setup
================================================  ==========
``u_cfg_bus.stop_select[2]``                      -93.4 ps
``u_cfg_bus.stop_req_valid[0]``                   -87.0 ps
``u_cfg_bus.stop_req_valid[1]``                   -60.2 ps
``u_return2.flit_out[42]``                        -38.3 ps
``u_gateway.in_data[18]``                         -26.9 ps
================================================  ==========

The worst runs from ``u_reg_bridge.waiting`` in the east block. Six hold
buffers follow its output (160 ps), ahead of the fork to its other loads,
and after the decode four ``BUFx12f`` wire buffers carry it west to the
configuration bus (about 480 ps). The hold buffers come from the tree
repair, which read -260.4 ps of hold before it ran. The ninth pass's worst,
stop 0's answers into ``u_cfg_bus.req_wdata``, is not among the ten worst
here. No client port is among them either.

Open
----

The detailed route, route ECO, route fix, final stage, views and sign-off
of this pass have not run. The databases stand in the second checkout's
build folder, whose keys carry over to a build of the same flow files.
