Stop placement at QUEUES = 28
=============================

With ``QUEUES`` down from 32 to 28 we ran ``make stop-place`` again from
synthesis. The floorplan script sizes the die from the synthesized cells
(plain flops counted at the size of their scan twins) at 53%, so the die
shrank with the logic and the macro row kept its four facing pairs::

   Standard cells 3593.5 um2, macros 2247.2 um2, die 129.438 x 87.480 um, logic band 52.3 um

``make stop-check`` (``scripts/check_floorplan.tcl``) passed every target on
the placed stop. The aspect and channel lines judge the top's placed database
as it stood, with the stop's abstract from this run.

==============================  ==================  ==================
Item                            QUEUES = 32         QUEUES = 28
==============================  ==================  ==================
synthesized cells               25,027              22,226
flops                           5,171               4,811
die                             133.5 x 90.2 um     129.4 x 87.5 um
utilization after placement     53.9%               54.6%
scan chains                     not kept            8 x 601
slow-corner WNS, ideal clocks   +63.5 ps            +12.3 ps
strip aspect (top database)     not judged          10.94:1
==============================  ==================  ==================

The smaller die left less slack. The worst endpoint is the credit table's
room register (``u_credit_table.g_handle[0].room_q``, +12.3 ps), and the next
ten are ring registers at +24 to +37 ps. These figures use ideal clocks and
placement parasitics, so they say nothing yet about the tree or the fast
corner.

The abstract and slow Liberty of this placed stop were written again for the
top (``make stop-views`` as it then stood), so the top saw the new die size
before the stop was routed.
