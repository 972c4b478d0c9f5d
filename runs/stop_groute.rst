Stop global route: horizontal overflow
======================================

The first global route of the stop (after trial C of the clock tree) ran with
the platform's adjustment of 25% on every layer. Overflow stayed up through
the extra iterations, and the router started its iterations again from the
beginning twice. We stopped it after 21 minutes.

A global route limited to one extra iteration, with congestion allowed, gave
the overflow by layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              224527        112260           50.00%             4 /  1 / 500
   M3              310773        141486           45.53%             0 /  2 /  5
   M4              241054        118116           49.00%             4 /  0 / 722
   M5              251922         48450           19.23%             0 /  1 /  8
   M6              183738        103021           56.07%             4 /  0 / 159
   Total          1212014        523333           43.18%            12 /  4 / 1394

Only the horizontal layers overflow, and M5 is four-fifths free. The markers
of the congestion report lie in a band from x = 50 to 80 um and y = 20 to
70 um, the middle of the logic band, with a smaller group in the channels of
banks 0 and 1 (``macro_write_data``). Most traffic in the stop runs east to
west (the ring, the shared write data to four banks, the queue lookup to
every bank's read address), and over the macro row M4 is blocked, so all of
it crosses the middle on M2, M4 and M6.

The fix gives M4 and M6 an adjustment of 15% and leaves 25% on the others.
On the same database, without the clock's non-default rules, the router then
finished with no overflow after 35 extra iterations::

   M4              268535        124832           46.49%             0 /  0 /  0
   M6              209276         95945           45.85%             0 /  0 /  0
   Total          1265033        525951           41.58%             0 /  0 /  0

In the flow the same setting still did not converge, because the tree builder
gives double spacing to the root net of every gated subtree (434 nets). After
each 50 iterations the router dropped the rule from one of them and began
again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_queue_table.g_queue\[16\].count_clk

The rule now stays on the 160 nets of the trunk from the ``clk`` pin and is
taken off the short nets below the clock gates. Global routing then converged
after 9 extra iterations with no overflow, and repair on global-route
parasitics left this:

=============================  =========  =========
Item                           Slow       Fast
=============================  =========  =========
setup WNS before repair        -125.5 ps
hold WNS before repair                    -11.9 ps
setup WNS after repair         -7.8 ps
setup TNS after repair         -15.6 ps
hold WNS after repair                     +5.0 ps
=============================  =========  =========

Repair added 18 buffers for slew and 212 hold buffers. The five setup misses
are clock gate enables (``u_bank3.u_input_gate``, -7.8 ps, and four count
gates of the queue table). A gate's clock pin is a subtree earlier than the
registers it feeds, so its enable has less of the cycle. They were within the
20 ps that the stage allows before detailed routing.

Spreading the middle of the band by routability-driven placement was not
tried, because it would have meant a new tree.
