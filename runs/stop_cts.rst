Stop clock tree and the register file clocks
============================================

This record covers the clock tree stage (``flow/stop/cts.tcl``) and the
repair after it (``flow/stop/cts_repair.tcl``). All trials started from the
same placed stop at ``QUEUES`` = 28. Figures are slow-corner estimates with
placement parasitics, and hold buffers are counted after repair at the slow
and fast corners with a 10 ps hold margin.

Register file clocks
--------------------

Each bank's read and write clocks come from their own clock gates
(``u_bankN.u_read_gate`` and ``u_write_gate``), each driving the two macros
of the bank. Left to the tree builder, these gates are balanced with the
other 214 clock gates, so the macros would be clocked after the registers and
all 640 macro inputs would need hold delay. The read address, on the other
hand, has plenty of setup slack (421.9 ps into ``raddr_in`` with ideal
clocks).

So the eight gates are taken off the clock before the tree is built and hung
on it afterwards. Each goes to the trunk net, within 100 um, whose arrival
puts its macros about 100 ps ahead of the mean register arrival. The gates
are swapped from x1 to ``ICGx5_ASAP7_75t_L``, because two macro clock pins
are 50 fF. The first trial hung the gates on the clock root to measure them,
which loaded the root and moved the mean by about 100 ps, so the gates landed
on the wrong nets. The mean is now measured before any gate is hung, and the
gates go only on trunk nets (nets that drive buffers), never on a leaf.

Tree balance
------------

The builder splits ``clk`` into a branch for the 214 clock gates and one for
the 631 ungated registers, and delays the second to match::

   [INFO CTS-0011]  Clock net "clk" for macros has 214 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 631 sinks.
   [INFO CTS-0036]  inserted 19 delay buffers

A root buffer that we had put at the ``clk`` pin made the builder insert 113
delay buffers instead of 19 and added 40 ps of insertion delay, so it was
dropped. The ungated branch then sat 14 ps behind the gated registers at the
slow corner, and taking its first delay buffer off brought it to -5.0 ps at
the slow corner and +0.2 ps at the fast one (measured as the port budgets
measure it, midway between early and late).

=====  ==========================================  ==========  ==============  ============
Trial  Change                                      Mean (ps)   Macros (ps)     Hold buffers
=====  ==========================================  ==========  ==============  ============
A      root buffer at the pin, gates hung by       353         261 to 294      3,606
       arrival from the root
B      no root buffer                              317         210 to 267      3,145
C      B, one delay buffer off the ungated         304         212 to 233      2,729
       branch, gates on trunk nets only
D      C, hold repair also in the MBIST mode       304         212 to 233      2,738
=====  ==========================================  ==========  ==============  ============

Trial D is the flow. After repair the slow-corner WNS was +4.6 ps (clock gate
enables of the queue table) and the stop held 28,137 cells at 58.7%
utilization.

Hold buffers
------------

Before repair in trial C, 829 endpoints missed hold at the fast corner. About
390 were inputs (``ring_in_flit``, ``client_wr_data``, the configuration bus)
captured by registers later than the mean arrival, against a minimum input
delay of 0. About 430 were scan inputs, where the chains cross between
gated and ungated registers. None were macro pins. The MBIST mode alone added
three misses (``u_bist_port`` registers, -44 ps), which is why trial D lets
``bist_mode`` free during hold repair.

Open
----

2,738 hold buffers are about a tenth of the cells. The two causes above would
need the scan chains ordered by clock branch and the port registers clocked
ahead of the mean. Neither was tried.
