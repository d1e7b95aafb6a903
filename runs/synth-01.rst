First synthesis at full size
============================

The first netlist of the complete RTL (``ENTRIES_PER_LEVEL`` = 8, all 32
macros, RTL at ``29f75ee``) was made by ``make synth`` at the SS corner with
RVT, LVT and SLVT cells and every register kept under its own name.

Result
------

=========================  ==========  ============
figure                     first run   RTL ``1484804``
=========================  ==========  ============
cells                      68,537      71,204
flip-flops                 15,242      15,330
cell area (um2)            12,506      12,812
SLVT share of cells        n/a         7.3%
=========================  ==========  ============

The second column is the netlist that the placement runs from ``place-04``
on were made from, after the timing fixes in the RTL and with the full-adder
cell barred (``88a8e6b``).

Decision
--------

The sizing parameter stays at 8. The planned "about 80,000 cells" counts the
placed design, and the placed netlist at 8 holds about 81,000 cells once the
scan flops, repair buffers and tie cells are in (``place-04``). At 4 about
a third of the cells go, so no smaller setting comes nearer. The
specification records the synthesized and the placed sizes.

The timing figures of synthesis itself are estimates from fan-out wire loads
before any repair, and were not used to judge paths. Paths were judged at
placement (``place-01`` to ``place-04``).
