Reset spread on the return path
===============================

With ``rst_n`` held for the former minimum of four cycles and the top's
reset synchronizer taking it one edge after stop 0's, the last flit that the
gateway passed before the top's core stage reached stop 0 on stop 0's first
normal edge. A data flit or update was dropped and counted in
``FLIT_DROPS``, and a marked flit or reserved slot went on circulating with
no owner, so one ring phase in twelve stayed taken until the next reset and
every write to the next stop in that phase was read one cycle late. The
integration notes allow this spread: ``rst_n`` may reach the nine
synchronizers up to 1,000 ps apart.

Cause
-----

Each return stage keeps a copy of its reset one cycle after its input, so
the reset travels along the return path at the speed of the flits, and the
gateway's last flit reaches stop 0 three edges after the top's core stage
resets. The four cycles covered the synchronizer and the two reset steps,
not this cascade or the spread between synchronizers. With both
synchronizers on the same edge the flit arrived on stop 0's last reset edge,
with no margin.

Mend
----

The specification's minimum length of ``rst_n`` is now six cycles of
``clk``, derived in the specification, section Resets: up to two edges of
spread between the synchronizers (one for the 1,000 ps bound, one for a
metastable first flop), three edges for the return path, and the edge on
which the flit arrives. Every other path between two ``clk`` synchronizers
delivers on the next edge (stop to stop, stop 7 to the gateway, the
configuration requests and answers, the MBIST commands), which three edges
of reset cover. ``ctl_rst_n`` keeps its four cycles. The RTL, the
constraints and the layout are unchanged, so the top's sixteenth pass and
the stop's sign-off stand as they are. The integration notes' table gives
the new length, and their sentence on release now says that both steps
release on the same edge.

The test
--------

``make reset-spread`` (``tests/reset_spread/run.sh``) builds the ring's
testbench inside a wrapper that forces the ``rst_n`` input of each of the
nine synchronizers to a delayed copy of the pin. RTL has no wire delay, so
the bench alone always has all nine act on the same edge. The forces reach
inside the design, which sign-off's bench must not do, so these runs stay
outside ``signoff`` and count for neither coverage nor mutants.

The bench's ``test=reset_spread`` fills the ring with every stop writing to
the stop before it (a 64-entry queue, T = 16, mark wait 0 to 2 at random),
so every flit but stop 0's passes the gateway and the return path. It then
drops ``rst_n`` at a random phase for its minimum length, with clients idle
from the fall, reads every counter against the model, and has each stop
write once to the next stop in each of the 12 ring phases, each read at
exactly 4 cycles (8 from stop 7 to stop 0). Eight rounds, each cleared by a
long reset. Three runs:

=======================================  =============================  ==========
Run (plusargs)                           rst_n delays                   Must give
=======================================  =============================  ==========
``spread=top seed=1``                    top 1,000 ps, stops 0          BENCH PASS
``spread=random seed=2``                 each 0 to 1,000 ps, new at     BENCH PASS
                                         every edge
``spread=top seed=1 rst_cycles=4``       top 1,000 ps, stops 0          BENCH FAIL
=======================================  =============================  ==========

The third run keeps the test's sight of the failure in every CI run. The
script fails when any run gives another verdict: with the third run set to
six cycles it reported 1 of 3 and exited with status 1.

Results
-------

Runs of the wrapped bench on this commit's RTL (12 s each):

=============================  ========  ===================================================
Run                            Verdict   Rounds that left something (of 8)
=============================  ========  ===================================================
top, seed 1, 4 cycles          FAIL      7: FLIT_DROPS in 6, a late phase in 2
top, seed 8, 4 cycles          FAIL      4: FLIT_DROPS in 2, a late phase in 3
random, seed 9, 4 cycles       FAIL      2: FLIT_DROPS in 2
top, seed 7, 5 cycles          PASS      none
top, seeds 1, 3, 4, 6 cycles   PASS      none
random, seeds 2, 5, 6,         PASS      none
6 cycles
=============================  ========  ===================================================

A late phase reads, for example::

    error at cycle 21183: round 3: write from stop 0 to stop 1 at cycle 21166 read after 5 cycles, expected 4
    error at cycle 23210: round 3: write from stop 7 to stop 0 at cycle 23189 read after 9 cycles, expected 8

and a dropped flit::

    error at cycle 1624: round 0, after the reset: FLIT_DROPS of endpoint 4 (4202) reads 00000001, expected 00000000

Five cycles pass in simulation because RTL has no metastability, so the
simulated spread is one edge at most; the sixth cycle covers the second edge.
The probe of the ring path alone (``scripts/probe/return_reset.sh``, a
station per stop, the gateway station and the three return stages) gives
the same picture: at four cycles 2 of 14 cases leave a slot at each top
delay of 300, 600 and 900 ps, and none at five or six cycles.

The bench's other runs now apply ``rst_n`` for six cycles. Sign-off's bench,
coverage and mutants at both levels passed on this commit (``make
bench-stop bench-ring``): the same figures, survivors and coverage as
before. The ring's twelve runs took 45 s in all, with both levels' checks side by
side at seven jobs each, over sign-off's 40 s guide, which slows gatesim and mutants but fails
nothing.

Not checked
-----------

A second edge of spread, from a metastable first flop, is argued in the
specification and not simulated. The wrapped runs use RTL only: no
gate-level run with the spread was made. The 1,000 ps bound rests on the
top's constraint on ``rst_n`` and sign-off's timing of it. In the sixteenth
pass's sign-off (func, slow corner) the worst path of that constraint ends
at stop 0's ``rst_n`` pin, which ``rst_n`` reaches through nine trunk
buffers 818.5 ps after the pin, with 412.8 ps of slack counting the stop
view's setup arc; the arrival at the top's own synchronizer was not read.
