Sign-off 7: whole run on route 9, release 1.0
=============================================

The seventh whole run is ``make signoff`` in a clean checkout of
``daba594``, beside the project so that the locked limits could be compared.
It found synthesis and the layout up to date from the committed files, made
no new database, and ran ``signoff run -j 4`` on ``route-09`` in 102
minutes (peak 9.2 GB in the command itself). CI at ``ff88173`` rebuilt the
same final DEF (sha256 ``5e17116c``). The run ended in SIGNOFF OPEN, and
every open item stands in ``signoff/pending`` with a reason that starts with
'tool:'.

.. code-block:: text

   SIGNOFF OPEN rottnest_mshr (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  sdc          0 of 1 items passed, 6102 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log

Passed (25): lock, placement, size, structure, grid, design, crossings, lvs,
equiv, electrical, parasitics, slack, corners, power, macros, bench, ir,
coverage, rtl, routing, gatesim, drc, mutants, goals and record. Record
compared the run's 16 figures with ``runs/signoff.csv``, which the partial
run on ``route-09`` (``record-01``, 28 minutes) had written at ``daba594``,
and found them within 2%.

Not applicable: antenna, because the kit has no antenna rules, and frozen,
rebuilt, levels and faults, which the configuration does not use.

Open: sdc, exceptions, constrained and clocks. Their audit sessions trace
each port bit on its own and ended at the 60-minute limit, the functional
session at SS after 161 of the 2,146 port bits and the shift session after
180, about 20 s a bit with the rest of the run beside them. A run of the
four checks alone with sign-off 1.6d on ``route-06`` (``audit-01``) did 80
bits in 16 minutes (12 s a bit), so a session would need seven to twelve hours.
Those counts are rows of the sessions' tables, which are written in blocks of
42 bits, so they lag the bits traced by up to one block. ``signoff-08``
measured the rate between blocks: 19 to 20 s a bit on an idle machine. The
early run on the final DEF stands in, in CI, and passed sdc (21 items),
constrained (19) and exceptions (3) on ``route-09`` in 11 minutes (CI at
``cd99017``).

==================  =============================================
figure              value
==================  =============================================
setup, func         +60.6 ps SS, +174.3 TT, +222.2 FF
hold, func          +36.1 ps SS, +20.5 TT, +7.4 FF
setup, shift        +505.3 ps SS, +635.1 TT, +707.4 FF
hold, shift         +36.1 ps SS, +20.5 TT, +7.4 FF
static drop         0.77% on VDD (4.86 mV), 0.76% on VSS (4.79 mV)
power               146.2 mW at SS, 125.5 mW of it in the macros,
                    5.0 mW in the clock tree
DRC, LVS            0 violations, pass (metal traced to the cells' pins)
coverage            99.5% of lines, 98.5% of branches
mutants             29 of 30 (96.7%), control 100%
bench goals         fill and writeback interval 2, fill latency 4,
                    level-0 loss at most 1 (inherited 1)
synthesized cells   70,884 (70,596 logic cells); 92,981 placed
areas               cells 13,122.5 um2, core 23,576.2 um2,
                    die 24,526.2 um2, utilization 70.0%
wire                658 mm, 1,019,286 vias
==================  =============================================

The notes worth keeping: the rtl check rests 165 of 50,573 compare points on
20,000 random cycles rather than a proof (the W queue's output payload among
them); the DRC deck ran on 54 of the die's 266 windows and 52,636 markers lie
in 14 rules that stock blocks break too; the one surviving mutant is still
the fill encoder's check bit of group 5 (``bench-02``); every path through a
macro, and the macros' power, are estimates, since the macro's views are
typical only and carry no power model; one set of RC rules serves both
corners.

Against ``signoff-04``: power fell from 256.2 to 146.2 mW, the drop from
5.48% and 5.71% to 0.77% and 0.76%, hold at FF rose from +3.2 to +7.4 ps and
setup at SS from +44.2 to +60.6 ps, for 193 um2 more cell area (hold buffers
at 4.45% of cell area against 2.45%).
