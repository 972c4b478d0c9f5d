Top placement with a local reset copy in each return stage
==========================================================

The previous placement of ``hwq_ring`` missed setup on two kinds of path:
``scan_en`` from its port into the top's scan flops, and the core reset from
the synchronizer in the east block to the return stages along the strip. Two
changes answered them. ``scan_en`` is now held at 0 by case analysis in the
``func`` and ``mbist`` constraints, and each return stage registers the core
reset locally (``local_rst_n``) before it resets its flit register. We reran
the top from synthesis through placement (``make ring-place``), with the stops
as black boxes because no final Liberty view of the stop exists yet.

Merged reset copies
-------------------

The first rerun still missed by 93 ps. The three ``local_rst_n`` registers
have the same input, so yosys had merged them into one, which landed in the
west column with ``u_return2`` and drove all three stages from there::

   DFFHQNx1_ASAP7_75t_L \u_return2.local_rst_n$_DFF_P_  (
   ring: fence return0 from (730, 1) to (742, 13) um holds 160 instances
   ring: fence return2 from (1, 58) to (8, 88) um holds 161 instances

   Startpoint: u_reset_sync.core_rst_n$_DFF_P_
   Endpoint: u_return2.local_rst_n$_DFF_P_
                                -93.0   slack (VIOLATED)
   Startpoint: u_return2.local_rst_n$_DFF_P_
   Endpoint: u_return1.flit_out[156]$_SDFF_PN0_
                                -37.4   slack (VIOLATED)

The synthesis of the top now sets ``keep`` on these three registers
(``flow/ring/keep.tcl``, run as ORFS's ``SYNTH_CANONICALIZE_TCL``), and each
fence holds its own copy. The top has 2,782 flops, and the scan chains are
696, 696, 696 and 694 long.

Result
------

======================================  ===========  ===========  ==========
Figure (slow corner, ideal clocks)      Before       Merged copy  Own copies
======================================  ===========  ===========  ==========
setup WNS (ps)                          -187.7       -93.0        -35.2
setup TNS (ps)                          -50,108.8    -1,339.1     -35.2
hold WNS (ps)                           26.6         15.7         37.8
======================================  ===========  ===========  ==========

With its own copies the top misses on one endpoint. It is the copy in the
west column, which takes the reset from the synchronizer across the whole
strip (about 1,100 um) in one cycle::

   Startpoint: u_reset_sync.core_rst_n$_DFF_P_
   Endpoint: u_return2.local_rst_n$_DFF_P_
     25   41.6   45.8   46.5  194.1 v _11915_/Y (BUFx10_ASAP7_75t_SL)
    ...
                             -35.2   slack (VIOLATED)

About 190 ps of it pass in the east block's reset fanout before the long
wire starts, and the wire is estimated at the platform's average signal
resistance, although a wire of this length is routed on M4 and M6. We left it
for the estimate after global route to judge. If it still misses there, the
reset can be passed from ``u_return0``'s copy to ``u_return1``'s and on to
``u_return2``'s, which is a change of the RTL.

Not checked
-----------

The stops are black boxes here, so no path into or out of a stop is timed.
The figures come from placement parasitics and ideal clocks at the slow
corner only.
