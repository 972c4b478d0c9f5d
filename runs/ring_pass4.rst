Top fourth pass: clock units, gated scan outputs, the stop's third ECO
======================================================================

The top was built again from placement on the stop's views after its third
ECO (runs/stop_eco3.rst), with these changes against the third pass
(runs/ring_pass3.rst):

- every ``scan_out`` pin leaves an AND gate with ``scan_en`` (68 gates), so
  the functional modes have no path to it;
- inside a register group, every clock gate and every buffer whose subtree
  holds only plain registers is a unit: a unit later than the group's median
  moves its clock input up the tree one buffer at a time, in up to four
  rounds, and then every unit gets delay buffers up to the latest;
- every stop's tap is brought to one arrival when the stops are raised, since
  the groups hung on some taps load them;
- a group root and each of the tree builder's clones of it get a delay chain
  of their own, beside them.

Clock tree
----------

The east group's units (51: 50 clock gates and the plain registers' subtree)
spread from 855.3 to 1,098.9 ps at the slow corner after the tree builder.
Ten units moved up one to three buffers (one of them twice) (the NoC input and output gates
among them), and the delay buffers then left the units within 987.9 to
1,013.4 ps. The group hangs on trunk net ``clktrunk_c3``, the least overshoot
within 200 um, at 967.8 ps, so the stops were raised by 73.2 ps; the taps then read
720.0 to 735.5 ps (in the trial of the first version, which raised each tap
by the same amount, stop 7's tap stood 37 ps after stop 5's). The mean
register arrival is 970.3 ps against 967.8 ps for the stops' registers.

First attempt
-------------

The first run of this pass also raised the global route stage's margins (slew
40 ps, hold 15 ps), and placed the scan output gates beside their pins:

=======================  ===============  ===============  ============================
Stage                    Setup WNS, slow  Hold WNS         Notes
=======================  ===============  ===============  ============================
clock tree, repaired     -66.3 ps         +8.7 ps          third pass -87.5 ps, +1.9 ps
global route, repaired   -67.7 ps         -53.9 ps         534 slew buffers, 962 hold
                                                           buffers (third pass: 94)
detailed route           stopped                           12,729, 5,337, 4,723, 2,444,
                                                           1,647, 1,455, 1,326, 1,155,
                                                           1,115 and 1,083 violations
=======================  ===============  ===============  ============================

The router slowed to 4 to 7 minutes an iteration on about two of its twelve
threads, against 30 violations after the tenth iteration in the third pass.
The east block already held about 3,000 hold buffers from the tree stage's
repair (as in the third pass), and the 68 scan output gates had been
legalized into its south rows beside the pin wall, where the router's
violations gathered in the first full pass. The run was stopped; the gates
now stand at their chains' ends (along the strip below each stop, and in the
east block for the top's chains), and the global route stage's margins are
back at the third pass's (default slew margin, 5 ps of hold).

The hold misses that stay after the global route's repair are at the NoC
input registers at the fast corner (-53.9 ps at ``u_gateway.in_data[24]``).

Second attempt
--------------

With the scan output gates at their chains' ends and the global route
stage's margins as in the third pass:

=======================  ===============  ===============  ============================
Stage                    Setup WNS, slow  Hold WNS         Notes
=======================  ===============  ===============  ============================
placement                -120.4 ps                         ideal clocks, stop views
clock tree, repaired     -66.3 ps         +8.4 ps          2,700 hold buffers (third
                                                           pass 3,046)
global route, repaired   -108.9 ps        -38.8 ps         59 buffers, 401 hold
                                                           buffers
detailed route           not converged                     see below
=======================  ===============  ===============  ============================

The setup miss after the global route's repair is a scan input in func
(``u_return2.flit_out[115]`` SI, -108.9 ps), whose scan arc the kit's flop
times whatever the enable; next come the NoC input registers (-50.7 ps).

The router's violations fell 11,660, 4,481, 3,849, 2,030, 1,725, 1,462,
1,304, 1,208, 1,173, 945, 699, 667, 559, 328, 271, 270 and 238, rose to
2,015 in the 18th iteration, and ended at 542 and 337 after the 19th and
20th (third pass: 11,657 down to 0 in 17, with 30 after the tenth). Its DRC
report lists 264 markers, every one of them at x = 1,100 to 1,123 um and y =
5 to 10 um, in the east block's rows just above the south pin wall (end of
line keep-out 123, metal spacing 48, shorts 43, end-of-line spacing 32, cut
spacing 10), among the nets of the port buffers, the ``scan_en`` tree and
the ``ctl_clk`` tree. The final stage and the GDS ran on this database; no
sign-off was run on it. Against the third pass, both attempts share the clock
units, the scan gates (placed apart in the second) and the stop's new timing
views (its LEF is unchanged). The units add delay buffers and longer clock wires
in the east block, beside about 2,700 hold buffers there, and the markers sit
where the east block's cells meet the pin wall; which cells crowd that corner
is not yet traced. The third
pass stays the top's last routed and signed-off layout.

Clock ECO on the routed database
--------------------------------

flow/ring/clock_eco.tcl was tried on the third pass's routed database, up to
the point where it would route again:

- the layout is extracted, and nets named like an instance get the final
  stage's suffix first: without it, the SPEF gave 373 nets, the clock trunk's
  among them, no parasitics, and the stops' registers read about 510 ps
  instead of about 1,000 ps;
- the 71 entries (eight stops, the units of every group) read 979.1 to
  1,150.4 ps at the slow corner, the NoC input gate's unit latest; a delay
  buffer takes 23.8 ps (median of the tree stage's 73 chain steps as routed),
  so 383 delay buffers went ahead of 70 clock inputs;
- slew, setup and hold repair on the extracted wires: 29 cells resized, 234
  buffers, 806 hold buffers; afterwards setup -378.6 ps (the third pass's
  ungated ``scan_out``) and hold -35.4 ps, again at the NoC input registers at
  the fast corner, where no register input that misses hold has 100 ps of
  setup to spare for one more buffer;
- 2,053 cells new or resized.

A first trial that destroyed only the wires of the nets that had lost a
clock input had 488,404 violations a third of the way through the router's
first iteration, and was stopped. The script now routes every signal net
again, as the stop's ECO does; that reroute has not been run, so the stage is
not yet chained ahead of the final stage (``make ring-clock-eco`` runs it
alone).
