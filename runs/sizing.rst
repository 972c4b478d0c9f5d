Stop sizing from the first synthesis
====================================

The plan sizes each stop at about 22,000 cells and lets ``QUEUES`` move
between 16 and 32. We synthesized the stop RTL with ORFS (slang front end,
WC corner, LVT/RVT/SLVT, empty adder map, ``flow/stop/config.mk``) at several
values of ``QUEUES`` and took the one nearest 22,000 cells.

=======  ============  =====================================================
QUEUES   Cells         Note
=======  ============  =====================================================
32       25,027        first synthesis, 5,171 flops, 8 macros included
28       22,234        chosen, 234 over the plan
27       22,262
24       20,038
16       15,937
=======  ============  =====================================================

The counts are the ``Number of cells`` line of ORFS's ``synth_stat.txt``. The
runs at 16, 24, 27 and 28 used a copy of the RTL with only ``QUEUES`` changed
in ``rtl/hwq_pkg.sv``. The queue and handle fields stay 5 bits wide at every
value.

The top's own logic (stops as black boxes) synthesized to 10,796 cells with
2,779 flops in a generic Yosys mapping of the RTL, against about 12,000 cells
and 2,800 flops planned.
