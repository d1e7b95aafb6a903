Placement 4: the fixed RTL
==========================

Placement 4 is the placement of the RTL after the timing fixes of
``place-01`` and ``place-02``. It ran first on RTL ``1484804`` (71,204
synthesized cells) and again on RTL ``1d788b6`` (70,933 cells), which changed
only the victim protocol check. The flow is the one at ``3aadf01``.

=============================  ====================  ====================
figure                         RTL ``1484804``       RTL ``1d788b6``
=============================  ====================  ====================
core (um)                      374.98 x 62.64        374.54 x 62.64
rows                           232 of 6,944 sites    232 of 6,936 sites
starting utilization           62.0%                 62.0%
placed cells                   81,199                80,936
SLVT share                     12.1%                 10.2%
placed utilization             65%                   65%
WNS / TNS at SS                +12.3 / 0 ps          +27.3 / 0 ps
=============================  ====================  ====================

The outline follows the netlist until RTL freeze, when it is fixed in the
limits. Starting utilization counts every flop at the area of its scan cell,
because the flops are swapped before placement. The floorplan check
(``scripts/check_floorplan.tcl``) passes on both, with 16 scan chains of 958
to 959 flops.

The placed timing of ``1484804`` showed no path below +12 ps. The 15 ps
between the two runs is placement noise from a changed netlist, not a design
change: the paths that lead in both (AXI ready into the W and AW queue slot
gates, the fill read and correction) are the same.
