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

The detailed route ran at 12 threads beside the ninth pass's, which slowed
both. Its violations after each iteration: 12,773, 5,030, 4,471, 2,291,
1,912, 1,718, 1,425, 1,308, 1,126, 887, 681, 649, 417, 284, 228, 215, 214,
2,014, 518, 213, 85. The ninth pass's route, with the demand on M2 and M4,
fell faster (1,027 after 4 iterations against 2,291) and ended at 5 after
30.
