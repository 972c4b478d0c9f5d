Stop static IR drop: cause and grid change
==========================================

The first sign-off of the routed stop (runs/stop_route.rst) read a static
drop of 0.754% on VDD and 1.435% on VSS, against the stop's 0.75% share of
the 3% budget. This record reads the two peaks and tries grid variants on
the routed stop before the flow is run again.

Where the drop is
-----------------

The ``ir`` check writes the voltage of every cell pin. The 20 worst VSS
pins all sit on one row, at y = 36.72 um, from the west edge (10.0 mV) to
about x = 6 um (9.7 mV)::

   _23091_,VSS,M1,2.2950,36.7200,0.010047
   PHY_EDGE_ROW_132_Left_1242,VSS,M1,0.5940,36.7200,0.010047
   clkbuf_4_4_0_u_write_gate.gated_clk,VSS,M1,5.6160,36.7200,0.009910

Leaving that row out, the worst VSS pin read 4.3 mV (0.62%) and the worst
VDD pin 5.28 mV (0.754%), at a clock delay buffer in the channel between
``u_bank2.u_sram0`` and ``u_bank2.u_sram1`` (x = 77.3 um, y = 11.07 um).

Cause
-----

Row 132 is the first row above the register files. Their tops lie at
y = 34.68 um and the rows are cut 2 um around each macro, so the row starts
at 36.72 um, and its lower rail is VSS. The register files' power grid has
its own halo of 2 um, and the cell grid's M5 straps stop at that halo's
edge plus their spacing: they start at y = 37.24 um. Listing the VSS shapes
of the final database between y = 35.5 and 37.5 um for x < 25 um shows the
rail at 36.72 um on M1 and M2 over the whole width, but via stacks to M5
only at x = 16.98 um, in the channel between the first two macros. The rail
of that row therefore carries its cells' current for up to 16 um on 18 nm
of M2.

The VDD peak has no such gap. The rails in the 8 um channels between the
macro pairs are fed by one M5 strap pair every 5.4 um, and the delay
buffers of the register files' clocks stand there.

Variants on the routed stop
---------------------------

Each variant removed the grid of ``build/stop/6_final.odb`` (``pdngen
-ripup``), built it again with the change and ran the ``ir`` check's own
scripts (``ir/VDD.tcl`` and ``ir/VSS.tcl`` of the sign-off run, with the
same instance powers and M6 sources) on the result. The signal wiring was
left in place, which the solver ignores.

====================================  =========  =========
Grid                                  VDD drop   VSS drop
====================================  =========  =========
as built (halo 2 um, M5 pitch 5.4)    0.75%      1.44%
macro grid halo 1 um on top           0.75%      0.62%
halo 1 um on top and sides            0.75%      0.62%
halo 1 um on top, M5 pitch 3.6        0.51%      0.40%
halo 1 um on top, M5 pitch 4.05       0.35%      0.41%
halo 1 um on top, M5 pitch 2.7        0.39%      0.29%
====================================  =========  =========

The first row reproduces the sign-off figures. A halo of 1 um on top of
the macros lets the straps reach the first rail and removes the VSS peak.
The VDD drop follows the rail length between via stacks: it falls roughly
with the square of the M5 pitch, and the exact figure depends on where the
straps fall against the channel's buffers.

Change
------

``flow/stop/pdn.tcl`` now gives the register files' grid a halo of
{2 2 2 1} um and the cell grid's M5 straps a pitch of 4.05 um. M5 was 19.7%
used at the stop's global route, so the third more straps cost little
routing; the rows keep their 2 um cut. The stop is built again from
synthesis with this grid, and its sign-off run gives the figure that
counts.
