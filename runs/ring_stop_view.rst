Top placement with the stop's timing view
=========================================

Until this run the top was timed with the stops as black boxes, so no path
into or out of a stop was checked. With the routed stop's Liberty view read
at placement, the top missed setup by 1,259.6 ps and its clock tree repair ran
out of buffers (runs/ring_groute.rst, last section). This record reads those
misses one at a time, with the fix that each called for. The figures below
come from the top's placement and clock tree stages at the slow corner (setup)
and the fast corner (hold), with placement wire estimates, so they are
pessimistic for the long strip wires, which route on M4 to M7.

Scan inputs without a slew limit
--------------------------------

The worst path ran from ``scan_in[3]`` to stop 0 over about 1,100 um of
unbuffered wire, with 5,979 ps of slew at the stop's pin. The stop's timing
view carries no ``max_transition`` on its pins, and the top's SDC set none,
so the resizer saw no violation. ``flow/sdc/hwq_ring_ports.sdc`` now sets the
kit's 320 ps on the whole design, and placement buffers these wires.

Stop insertion delay
--------------------

The clock tree stage took the stop's insertion delay as the middle of the
view's ``min_clock_tree_path`` and ``max_clock_tree_path`` (122.3 and 295.1 ps
at the slow corner), 208.7 ps. The minimum is a register file's clock, which
the stop's clock plan runs about 80 ps ahead of its registers, so that middle
is no measure of the registers' arrival. The stop's view stage now writes the
mean clock arrival at its registers beside each view
(``hwq_stop_slow.latency``: 242.0 ps, ``hwq_stop_fast.latency``: 147.8 ps),
and the top's tree reads it (``flow/ring/latency.tcl``).

Placement timed the stops' registers 242 ps behind their clock pins, inside
the view, and the top's own registers at the ideal clock edge, so every path
out of a stop looked 242 ps short and every path into one 242 ps long.
Placement now puts the stops' mean latency on the top's ideal clock and none
on the stops' pins, as the tree will.

Configuration answers
---------------------

With the latency in place the worst placed path was a configuration answer
(-390.0 ps): from ``u_stop7/cfg_rsp_valid`` westward to an OR4 at
x = 155.7 um, beside stop 0, and back east to an OR5 at x = 952 um. Synthesis
had balanced the eight answers into OR4 and OR5 trees that mixed stops from
both ends, which no placement can lay along the strip. The answers are now
ORed in chains whose nets are kept, so each OR stands beside its stop. A
single chain from stop 0 to the east end left stop 0's answer about 1,000 um
and eight ORs to cover in one cycle (-236.8 ps after the tree), so there are
two chains, from either end, which join on kept nets in the middle of the
strip; the joined answer and the east block's answers, ORed there on kept
nets too, meet at the register in the east block (``rtl/top/hwq_cfg_bus.sv``).

Two placements of that register were tried and dropped. In a fence in the
middle of the strip, where the chains meet, the register's input logic was
pulled east (the answer from stop 2 ran from x = 450 um to 910 um and back,
-394.5 ps after the tree), and with that logic put into the fence as well
(110 to 218 gates), the register, which also holds the write data of the
broadcast, pulled the gateway's configuration registers out of the east block:
about 6,700 cells stood in the strip between x = 850 and 1,000 um, and global
route overflowed there. A fence that held the east block's registers in it
while letting other cells in (an inclusive region) left detailed placement
running for over ten minutes without an end, and was stopped. From stop 0 the
answer thus still covers about 1,000 um in its cycle.

Configuration requests
----------------------

The requests left the east block and reached stop 0's pins, about 1,000 um
away, in one cycle (-297.0 ps). The top's flop budget (2,800, for four chains
of 700) leaves no room for a register stage of 45 request bits. Each stop's
select now passes a second register on its way along the strip, and the
address, write bit and write data, which hold from the broadcast to the next
request, have two cycles to the stops' pins: a multicycle path of two in
``flow/sdc/hwq_ring_ports.sdc``. An assertion in ``rtl/top/hwq_cfg_bus.sv``
checks at every select that they kept the value of the edge before. It holds
in every bench run, and on a copy of the bus without the second select
register the registers run stopped at the first access::

   %Error: hwq_cfg_bus.sv:133: Assertion failed in hwq_tb.dut.u_cfg_bus.a_request_held:
   configuration request changed in the cycle before a stop's select

The second select registers cost 8 flops: the top now has 2,790.

Reset copy of the last return stage
-----------------------------------

``u_return2``, beside stop 0's ring pins, took its one-cycle reset copy from
the top's reset synchronizer in the east block, 1,080 um away (-179.5 ps).
Each return stage now passes its copy to the next, so the longest reset wire
is one leg of the strip, and the last stage clears three cycles after the
core stage instead of one.

Scan inputs in the functional modes
-----------------------------------

After those changes the worst placed path was ``scan_in[3]`` to stop 0 in
``func`` (-144.0 ps): the top holds ``scan_en`` at 0, but the case does not
reach into a stop's timing view, which keeps its scan arcs because it serves
``shift`` too. ``flow/sdc/hwq_ring_func.sdc`` and ``hwq_ring_mbist.sdc`` now
cut the paths through the stops' ``scan_in`` pins. ``scripts/scan_paths.py``
proves the structure behind it on the stop's final netlist: each ``scan_in``
pin reaches, through buffers only, nothing but scan inputs of flops whose scan
enable is the stop's ``scan_en`` pin::

   scan_paths: PASS hwq_stop: 8 scan_in pins reach 8 scan inputs, all enabled by scan_en alone, and nothing else

On a copy of the netlist where one buffered ``scan_in`` also drove an AND
gate, it failed::

   scan_paths: scan_in[0] reaches _21355_/A (AND2x2_ASAP7_75t_SL)
   scan_paths: FAIL 1 faults in hwq_stop

Clock branches inside a group
-----------------------------

Hold repair after the tree stopped at its buffer limit (RSZ-0060, 3,935
buffers, 2,206 endpoints, worst -114.0 ps at a scan input). The tree builder
makes one subtree for a group's plain registers and others through its clock
gates and does not balance them: in the east group the gated registers came
142 ps after the plain ones at the fast corner. The tree stage now gives each
earlier branch delay buffers up to the latest, at the group's root and at
every net that feeds clock gates; in the east group the plain branch went
from 820.8 to 915.1 ps at the slow corner.

A second cause showed in the same report. The east group's own tree is deeper
than the stop's, and the stage had hung it on a trunk net 414 um away, whose
wire delay does not scale with the cells' between corners: the group arrived
with the others at the slow corner and about 90 ps after them at the fast one.
The stage now tries the trunk nets nearest first and takes the first that
brings the group within 10 ps of the target.

Client ports and hold
---------------------

After the two changes above, most of the remaining hold misses at the fast
corner were the client ports into the stops (up to 22 ps, about 1,100 pins).
The port budgets count from the top's mean register arrival, and the tree
balances the top's registers to the stops' mean at the slow corner; at the
fast corner the stops' registers arrive about 60 ps after the top's mean, so
an input with a minimum delay of 0 reaches a stop's registers early. The
client ports run straight into the stop pins beneath them, so the top has no
room for hold buffers there, and repair that included them stopped at its
buffer limit. The top's repair now leaves these pins out; the misses stay in
the reports and in sign-off. They belong to the stop: its own SDC takes the
client inputs' minimum delay at 0 from its own mean, and a margin there (an
input minimum of about -70 ps) would let the stop's hold repair cover them.
That change needs the stop to be built again from placement.
