Sign-off 4: whole run on route 6
================================

The fourth whole ``signoff run -j 4 --record`` ran on the layout of
``route-06`` (RTL ``2ff03d7``, flow ``c02c914``) in a separate checkout of
``3cf4bca``, beside the project, in 83 minutes. CI at ``dc029b1`` rebuilt
the same final DEF from the committed files (sha256 ``271eb572``). The run
ended in SIGNOFF OPEN: every failure stands in ``signoff/pending``.

.. code-block:: text

   SIGNOFF OPEN rottnest_mshr (not signed off): 22 passed; open: ir, clocks, sdc, constrained, exceptions; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Passed (22): placement, size, structure, grid, design, lvs, equiv,
crossings, parasitics, electrical, slack, corners, macros, bench, power,
rtl, coverage, routing, gatesim, drc, mutants and goals.

Not applicable: lock, because the separate checkout has no locked files
beside it (the project's own checkout passes lock); antenna, because the kit
has no antenna rules; frozen, rebuilt, levels and faults, which the
configuration does not use; record, which wrote its 14 figures to
``runs/signoff.csv`` for later runs to compare.

Open:

* ir: 5.48% on VDD and 5.71% on VSS (36.0 mV at a victim macro), against
  2.5%. Each macro counts 7.3 mW (234.8 mW of the 256.2 mW in all), see
  ``route-05``.
* sdc, clocks, exceptions, constrained: both audit sessions ended at their
  time limit, see ``signoff-02``. The early run on the final DEF of
  ``route-06``, which traces the bits of a bus together, passed sdc (21
  items), constrained (19) and exceptions (3) in 10 minutes, as it had on
  ``route-05``.

==================  ==================================
figure              value
==================  ==================================
setup, func         +44.2 ps SS, +163.9 TT, +215.7 FF
hold, func          +21.3 ps SS, +12.3 TT, +3.2 FF
setup, shift        +501.9 ps SS, +629.0 TT, +701.0 FF
hold, shift         +21.3 ps SS, +12.3 TT, +3.2 FF
DRC, router         0 violations, 0 router violations
LVS                 pass (metal traced to the cells' pins)
power               256.2 mW, 234.8 mW of it in the macros
coverage            99.5% of lines, 98.5% of branches
mutants             29 of 30 (96.7%), control 100%
synthesized cells   70,824; 89,020 placed with fill and taps
areas               cells 12,929.6 um2, core 23,576.2 um2, die 24,526.2 um2
wire                662 mm, 995,355 vias
==================  ==================================

The notes worth keeping: the rtl check rests 170 of 50,509 compare points on
20,000 random cycles rather than a proof (the W queue's output payload among
them); the DRC deck ran on 54 of the die's 266 windows; the one surviving
mutant is the fill encoder's check bit of group 5 (``bench-02``); and every
path through a macro is an estimate, since its Liberty view is typical only.
