Placement 1: first full-size placement
=======================================

The first placement ran the flow at ``a5f5b8f`` on a netlist of the RTL of
06:55, in which the allocation stage was still a stand-in (the real
``miss_alloc`` was written after the protocol models had reported). Paths
through the stand-in were left out of the diagnosis.

Result at SS with ``constraints/func.sdc`` (5% OCV, 27 ps uncertainty), after
design repair and detailed placement, with placement parasitics:

==========================  ===============
core                        368.87 x 61.56 um
cells                       79,031
SLVT share                  10.2%
WNS / TNS                   -229 ps / -179 ns
failing endpoints           1,268
global route overflow       none
==========================  ===============

Cause
-----

Every one of the five worst paths was logic depth of 23 to 40 stages in one
cycle, mostly in SLVT already, with 50 to 100 ps of wire on the longest:

======  ================================================  ================================
slack   path                                              cause
======  ================================================  ================================
-229    ``arbiter.slots_used`` to ``arbiter.slots_used``  write-slot compare, AW pick and
                                                          slot update in one cycle
-225    ``mshrs.entries[7].valid`` to counter bit 23      waiting levels, charge and a
                                                          32-bit add in one cycle
-222    fill macro read data to the fill queue control    correction and ``line_error``
                                                          into queue control
-221    victim mask register to victim macro data         encoder check bits mapped to
                                                          FAx1 cells
-206    captured victim line to ``protocol_error_event``  compare with 64 entries reduced
                                                          to one flag
======  ================================================  ================================

The placer also pulled the arbiter and the counters to the west end beside
the ring registers, 150 to 190 um from the MSHR table.

Fix
---

The interference counters register their charge inputs (``015996c``), the
write-slot free flag is registered per level from the next slot count
(``911b511``, ``a35c217``), the fill error travels as a payload bit of the
fill queue (``b677529``), the victim protocol check is reduced over two
cycles (``1e64d60``), and synthesis bars the full-adder cell (``88a8e6b``).
Placement gained setup repair after legalization (``13f6278``). The result is
in ``place-02`` to ``place-04``.
