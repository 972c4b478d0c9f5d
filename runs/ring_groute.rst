Top global route, first attempt
===============================

The first global route of ``hwq_ring`` started from the repaired clock tree
database (``cts_repair.odb``) with signals on M2 to M7, clocks on M4 to M7 and
the platform's 25% adjustment on every layer. The initial pass left overflow,
and the router went on to its extra iterations::

   [INFO GRT-0019] Found 585 clock nets.
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 33/50

Each iteration took longer than the one before it, up to about 50 s, and the
router prints no overflow figure between iterations. We stopped the run after
33 iterations (about 17 minutes), so no congestion report was written and the
cause has not been read yet.

The likely places are the east end of the south strip, where the return
path (160 bits), the 64 stop scan chains, the configuration bus and the MBIST
broadcast all leave the east block, and the east block itself, which has the
492 south pins on 47 um of edge and most of the 2,001 hold buffers. The stage
now routes with ``-allow_congestion``, so that it always writes the map, and
stops before repair when the map is not empty. No timing or
overflow figure from global route exists yet, and detailed route, fill, GDS
and the hand-off views were not run.
