Stop placement at QUEUES = 32
=============================

The first run of the stop's flow took the RTL through ORFS synthesis, our
floorplan, power grid, taps, scan swap and timing-driven placement. It was the
first look at whether the RTL closes at 1.0 GHz, before any clock tree.

=====================  ==========================================
Step                   Slow-corner WNS (ideal clocks)
=====================  ==========================================
global placement       -1 ps
repair                 +33 ps
detailed placement     +63.5 ps, TNS 0
=====================  ==========================================

The worst path was ``scan_out[0]`` (chain 0 ends at the west edge and its pin
is south-east). The worst functional path ran from ``ring_in_flit[154]``
through the destination compare and two fan-out buffers on the 160-bit select
into ``u_station.ring_out_flit[96]``, at +67.1 ps. No RTL path failed, so the
RTL was left as it was.

Synthesis gave 25,027 cells and 5,171 flops, about 3,000 cells over the plan,
so ``QUEUES`` was reduced to 28 (see the sizing record). Hold, clock tree,
parasitics from routing and the fast corner were not part of this run.
