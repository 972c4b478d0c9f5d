Tenth pass: resistance-aware global route of the top
=====================================================

The tenth pass starts from the ninth pass's tree-stage database (the same
stop, placement and clock tree, built from a clean checkout,
runs/ring_pass9.rst) and changes only the top's global route.

Cause
-----

At the ninth pass's global route the worst path ran from stop 0's
``cfg_rsp_valid`` to ``u_cfg_bus.req_wdata[22]`` at the east end
(-70.6 ps at the slow corner, read again with one corner loaded). The answer
leaves stop 0 at 1,343.7 ps and crosses about 1,000 um of the south strip
through eight repeaters placed 110 to 170 um apart. Each segment took about
65 ps of wire delay at input slews near 195 ps, which matches M4 (20.3 ohm
and 0.19 fF per um in the kit's setRC.tcl: half of RC times the square of
165 um is 52 ps) and not M6 (11.9 ohm per um at about the same capacitance,
28 ps).

The answer group's clock already runs 200 ps after the rest of the top. It
cannot take more: the same registers launch the configuration write data
into the gateway's ingress clock gates with +10.9 ps to spare.

Change
------

``global_route -resistance_aware -critical_nets_percentage 10`` in the
global route stage (flow/ring/global_route.tcl), and the same flags on the
route ECO's incremental global route (flow/ring/route_eco.tcl), since each
call of the command sets them anew. The router then assigns layers by
resistance for the tenth of the nets with the least slack.

Global route
------------

On the same tree-stage database, at 4 threads:

=============================  ==============  ==============
Figure                         Ninth pass      Tenth pass
=============================  ==============  ==============
setup before repair            -175.8 ps       -48.0 ps
setup after repair             -69.6 ps        -8.3 ps
TNS after repair               -1,630.7 ps     -41.3 ps
hold after repair              -13.0 ps        -4.9 ps
overflow                       0               0
M2 / M4 / M6 use               48.4 / 45.6 /   44.6 / 43.9 /
                               24.2%           30.8%
wire length                    593,364 um      589,986 um
stage time                     333 s           364 s
=============================  ==============  ==============

After repair the worst paths end in the gateway's NoC input registers
(``u_gateway.in_data``, -8.3 ps) and its ingress clock gates (-6.9 ps). A
probe with the same script wrote a database identical byte for byte to the
stage's.

Detailed route
--------------

The detailed route ran at 12 threads beside the ninth pass's route and
route ECO, which slowed both (15,107 s). Its violations after each of its
30 iterations: 12,773, 5,030, 4,471, 2,291, 1,912, 1,718, 1,425, 1,308,
1,126, 887, 681, 649, 417, 284, 228, 215, 214, 2,014, 518, 213, 85, 79, 40,
35, 25, 25, 17, 17, 8, 8. The ninth pass's route, with the demand on M2 and
M4, fell faster (1,027 after 4 iterations against 2,291) and ended at 5.
All 8 left lie at x = 1,113.2 to 1,114.1 um, y = 8.9 to 14.1 um: M3
spacing and V3 cut spacing to VSS and VDD, an M4 short to VDD, an M2 short
between two signal nets and an M5 spacing to ``ctl_clk``'s root net.

Route ECO
---------

==========================  ==============  ==============
Figure                      Ninth pass      Tenth pass
==========================  ==============  ==============
setup, extracted            -123.8 ps       -95.1 ps
hold, extracted             -19.6 ps        -24.0 ps
setup after repair          -34.3 ps        -53.3 ps
endpoints left in setup     30              168
worst after repair          ``u_cfg_bus.    ``u_stop1/
                            stop_req_       client_rd_
                            valid[1]``      queue[2]``
hold after repair           -1.9 ps         -21.8 ps
cells new or resized        556             975
nets routed again           1,095           1,884
==========================  ==============  ==============

In both passes the hold figure after repair is the client ports', which the
repair leaves out since they lie on the stops' pins. The resistance-aware
route took 28.7 ps off the extracted setup miss. After repair, though, the
tenth pass is 19 ps worse, and its worst paths are now the client ports into
the stops, which the ninth pass had met. Their wires are the same in both
passes, since the ports abut the stops' pins, so the difference lies in the
clock arrivals at the stops (below).

Clock arrivals at the stops
---------------------------

The stops' ``clk`` pins at the slow corner in func, read with one corner
loaded on each pass's extracted route and on its global route's estimate:

========  ===========  ===========  ===========  ===========
Stop      Ninth,       Tenth,       Ninth,       Tenth,
          global       global       extracted    extracted
========  ===========  ===========  ===========  ===========
0         901.9 ps     814.2 ps     973.1 ps     888.1 ps
1         891.7 ps     802.8 ps     965.3 ps     871.1 ps
2         892.4 ps     808.0 ps     941.9 ps     891.1 ps
3         886.9 ps     799.8 ps     948.9 ps     885.7 ps
4         901.9 ps     808.1 ps     961.5 ps     945.8 ps
5         900.0 ps     804.8 ps     962.1 ps     939.1 ps
6         897.8 ps     795.7 ps     977.8 ps     932.3 ps
7         908.8 ps     804.5 ps     987.9 ps     940.4 ps
spread    21.9 ps      18.5 ps      46.0 ps      74.8 ps
========  ===========  ===========  ===========  ===========

The resistance-aware router counts every clock net as critical and gave the
trunk upper layers: at global route every tap came about 90 ps earlier and
the taps stayed within 18.5 ps of each other. Once routed, the west half of
the trunk kept its speed and the east half did not. Stops 0 to 3 then came
45 to 75 ps ahead of stops 4 to 7, and stop 1's client read request, timed
against the ring's mean, missed by 53.5 ps (ninth pass: -4.0 ps on the
extracted route before repair). The estimate at global route does not show
the spread, so a change to the clock's layers can only be judged after a
detailed route.

Verdict
-------

The resistance-aware global route is taken out of the global route stage
again, with the stage's script back to its content of the ninth pass, so
that the ninth pass's global and detailed route stand as the flow's. The
route ECO keeps the flags on its incremental route, which routes only the
nets that the ECO changed and no clock net. Giving the signal nets upper layers
without moving the clock nets needs layer control for the clock that the
flow does not have yet.
