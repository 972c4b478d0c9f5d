Fourteenth pass: the top on the rebuilt stop through its detailed route
=======================================================================

The stop's rebuild from the committed sources finished its second ECO and was
signed off again: SIGNOFF PASS with 28 checks, setup +9.0 ps and hold +7.4 ps,
the signed-off stop's figures (run table row ``stop_rebuild14_signoff``). The
top then ran on the stop's final views, by ``make ring-signoff
SIGNOFF_RECORD=--record`` from the checkout at 3b56a5c (the later commits
change no flow file). It reached the route ECO; the route ECO, route fix,
final stage, views, sign-off and project checks have not run.

Probe on the first ECO's views
------------------------------

While the stop's second ECO ran, the top's stages through global route ran in
a separate build on views written by ``flow/stop/views.tcl`` from the stop's
first-ECO database (``5_3_eco.odb``), with the scripts of 0daec9d. Its client
inputs read up to -74 ps, since that stop still missed its client windows
inside by up to 72.9 ps (the second ECO's log before its repair), so no stop
pin figure of the probe counts.

- Tree repair: 269 NoC delay cells, 131 of 132 inputs meet hold; setup
  -116.2 ps (stop 0's configuration answer into ``u_cfg_bus.req_wdata[0]``),
  hold +6.4 ps.
- Global route: overflow 40 (M6 29, M2 7, M4 4) in 15 gcells of one column,
  x = 740.43 to 741.0 um, y = 5 to 15 um, at the east edge of the return0
  fence and under its M5 strap pair, so the stage stopped.
- Cause (``scripts/probe/strip_crossings.tcl``, ``cells_in_window.tcl``):
  563 strip nets crossed x = 740.7 um against about 440 on either side. The
  return1 stage's 160 reset gates (NOR2x2, one ahead of each register's D
  pin, named ``_N_`` by flattening) stood at x = 743 to 745 um, beside their
  inputs in return0, and their outputs went back west through the fence.
- A trial with M6's layer adjustment at 0 instead of 0.10 still had overflow
  after nine extra iterations and then stopped with GRT-0183 (heap underflow
  on a signal net), so the adjustment stays.

Fence input gates
-----------------

``flow/ring/floorplan.tcl`` now puts each fenced register's own input gate (a
gate that drives only that D pin) into the register's fence: 160 or 161 gates
in each return fence, 13 in the broadcast fence and 29 in the MBIST fence. On
the stop's final views the strip's crossings at x = 740.7 um fell from 563 to
467; the most inside the fence is 549 at x = 731 um.

It has a cost that this pass found: with return0's own gates in its fence,
the gateway station's ``ring_out_flit`` registers, which no fence holds, were
placed along the first leg by x = 743 um and clocked from the strip's group.
The tree stage then read -337.6 ps into them from stop 7's ``ring_out_flit``
(a path through the gateway's logic and about 300 um of wire buffers), and its
repair took 2,956 s, against 487 s on the probe. Anchoring those registers in
the east block, or taking return0's gates out of the rule, is the next change;
it was not made in this pass.

Top stages on the stop's final views
------------------------------------

==============================  ==========  ==========  =========  =========
Stage                           setup       TNS         hold       overflow
==============================  ==========  ==========  =========  =========
placement (ideal clocks)        -25.0 ps    -473.5      -21.7 ps
tree repair, before             -337.6 ps               -267.4 ps
tree repair, after              -172.4 ps   -5,108.0    +0.7 ps
global route, before repair     -36.8 ps                +0.4 ps
global route, after repair      -7.4 ps     -16.8       +2.6 ps    0
route ECO, extracted            -140.6 ps               -4.9 ps
route ECO, after its repair     -35.2 ps    -200.9      +10.0 ps
==============================  ==========  ==========  =========  =========

The tree stage took 1,558 s. 255 NoC delay cells made all 132 NoC inputs meet
hold. The global route took 860 s with no overflow.

The detailed route converged: 9,388, 2,444, 2,115, 374, 215, 99, 31, 29, 1
and 0 violations in 10 iterations, 6,751 s at 12 threads. It is the first top
route since the sixth pass with no violation left at x = 1,113 um, where the
ninth pass needed 30 iterations and still kept 5. The NoC port corner's fix of
the thirteenth pass (runs/ring_pass13.rst) is thereby shown on a full route.
The markers per region were not binned in this run.

The route ECO had no router violation to mend. It extracted -140.6 ps of
setup and -4.9 ps of hold, and its repair (with the placement estimate loaded
ahead of the extracted parasitics, 0daec9d) came to -35.2 ps and +10.0 ps
with no pin over the slew limit, 293 cells new or resized and 589 nets to
route again. Its router stopped with DRT-1231 at
``u_gateway.u_station.ring_out_flit[84]`` SE, the retry took the wires of that
cell's 5 nets, and the router stood at 7,787 violations after its first
iteration from the restart when the session's time ran out. The retry is
therefore still needed. Neither the worst path of the extraction nor that of
the repair was read in this pass.

Open
----

- Route ECO, route fix, final stage, views, the top's sign-off and the
  project checks on this build.
- The gateway station's ``ring_out_flit`` registers along the first leg.
- The worst extracted path after the route ECO's repair (-35.2 ps).
- signoff/pending still gives the ninth pass's figures.
