Stop: fourth ECO attempts (not landed)
======================================

The stop's third ECO (runs/stop_eco3.rst) left three misses at sign-off:
hold -9.82 ps at ``u_station.eject_flit[59]`` SI and -7.28 ps at
``u_credit_table.g_handle[25].queue_q[2]`` SI (func, fast corner), and one
pin over the slew limit, ``u_station.ring_out_flit[27]`` D at 374.7 ps. Both
were traced on the committed final database and on the routed database that
the ECO starts from; neither attempt below landed, and the stop stays at its
third ECO.

Diagnosis
---------

Hold. The path into ``u_station.eject_flit[59]`` SI is a register's QN, one
hold buffer and the scan input. On the routed database before the ECO
(``5_2_route.odb`` with the ECO's own extraction) it had +18.1 ps; on the
final database -9.8 ps. The clock arrivals did not move (143.9 and 203.3 ps
before, 143.5 and 202.4 ps after); the hold buffer ``hold5618`` took 32.2 ps
before and 18.1 ps after, because the ECO routes every signal wire again and
its new wire was shorter. The ECO's hold margin (6 ps) covers no such change.

Slew. ``place2962`` (BUFx6f at x = 9.0 um) drives the D pin at x = 122.0 um
alone, 113 um away. The pin read 384.7 ps before the ECO and 374.7 ps after
it: ``repair_design -slew_margin 40`` saw the net and left it, since its own
wire estimate for the new buffers reads the net under the limit.

First attempt: a separate fix stage
-----------------------------------

A stage after the ECO (read the ECO's database, extract, repair only what
misses, legalize the new cells, destroy the wires of the nets on them, route
again) was run in a scratch folder. The repair did what it should: the slow
net was split by a buffer at its middle (a procedure that buffers every load
still within 40 ps of its limit on the extracted wires), and 173 hold buffers
brought hold to +10.0 ps, 221 cells in all. The router, in its own session,
then took the untouched nets' wires for obstacles::

   Error: checkConnectivity break, net u_queue_table.g_queue\[7\].u_write_gate.gated_clk
   ...
   Completing 100% with 1746344 violations.

with 6,620 such connectivity errors, and the session ended. A separate
session cannot route a few nets of a routed database with this router.

Second attempt: a post-route round inside the ECO
-------------------------------------------------

The ECO (``make stop-final stop-views``, 8 threads) then got the same
buffering of slow loads before its reroute, and a second round in the same
session after it: extract the rerouted layout, repair slew and hold, legalize
the new cells, destroy the wires on them and route again.

=================================  ==============================================
Step                               Figures
=================================  ==============================================
first round, as the third ECO      364 nets over the slew margin (319 buffers, 103
                                   resized), 3 slow loads split, 16 + 592 hold
                                   buffers, 1,130 cells changed
reroute of every signal wire       27,753 nets, 0 violations
after it                           setup -7.62 ps, hold -9.75 ps
second round                       45 nets over the slew margin (37 buffers), 1
                                   slow load split, 164 hold endpoints (167
                                   buffers), 205 cells changed, 198 wires
                                   destroyed
second route                       a full route again (pin access and track
                                   assignment of every net; 15,366 violations
                                   after its first iteration), 0 violations,
                                   then ``[ERROR DRT-0206] checkConnectivity
                                   error`` on ``scan_mode_half1_net``
=================================  ==============================================

So the router routes every net again in a second call in one session too,
and the first round's reroute again moved hold by some 10 ps. The second
route failed in its post-processing on the ``scan_mode`` tree's net, which
the round had renamed (``scan_mode_half1`` to ``scan_mode_half1_net``, so
that the SPEF reads it) after the router had loaded it under its old name.
No database was written; the stop's stamps and results were put back to the
third ECO's (``make stop-final stop-views`` then reported nothing to do).

Next
----

- Name the ``scan_mode`` tree's nets apart from their buffers when they are
  made, so nothing is renamed between two routes.
- Since every route re-routes every net, a hold repair before the last route
  cannot see the last route's wires. Either a hold margin that covers the
  reroute's change on wire-dominated paths (the largest seen is 28 ps), or a
  round after the last route whose new cells are placed where the router
  keeps the rest (not available in this router, as seen above).
- The slow-load buffering itself worked in both attempts and can go into the
  ECO's first round as it is.
