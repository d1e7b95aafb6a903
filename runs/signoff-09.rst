Sign-off 9: whole run of release 1.0 and its ECO, release 1.1
============================================================

The ninth whole run is ``make signoff`` in a clean checkout of ``3520ccb``
with an empty build folder. It synthesized the released RTL and the patched
copy, rebuilt the layout of ``route-09`` (final DEF sha256 ``5e17116c``, as
released) and the ECO's layout ``eco-08`` on its routed database (final DEF
sha256 ``3bf9cab9``, as in ``runs/eco-08.rst``) in 20 minutes, and then ran
``signoff run -j 4`` on both configurations side by side from 09:55. Both
configurations give every tool four hours (``patience = 4``). A first start
of this run, at ``7ac5f99``, was lost when the machine was shut down; nothing
of it is used here.

.. code-block:: text

   SIGNOFF OPEN rottnest_mshr (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rottnest_mshr-eco1 (not signed off): 25 passed; failed: record; open: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rottnest_mshr-eco1: run once with --record, and commit it
   PASS  goals        9 of 9 items passed, 0 s          (ECO: cells_added 1282 of 3000, nets_rerouted 7684 of 15000,
                                                          setup 0.016778 ns, hold at FF 0.0064 ns of 0.006)
   PASS  frozen       6 of 6 items passed, 601 s        (ports, pins, pin order, outline, placement: 0 changes;
                                                          279 removed cells listed; moved 0, resized 0)

Passed in both: lock, size, placement, structure, design, grid, macros,
crossings, equiv, lvs, bench, rtl, routing, electrical, parasitics, slack,
corners, power, coverage, ir, gatesim, drc and mutants, and in the ECO's
configuration also frozen. The release's goals (5 of 5) and record (16 of 16) passed. The ECO's
goals passed (9 of 9), and its record failed because ``runs/signoff.csv``
held no row for its configuration. ``record-02`` then ran size, placement,
bench, routing, slack and power with ``--record`` on the ECO's configuration
and the same layout (in a copy of this run's build folder, 32 minutes) and
wrote 14 rows, equal to this run's figures (power 140.314 mW, setup
0.016778 ns, hold 0.0064 ns, cell area 13,259.3 um2, wire 691,504 um). The
ECO's verdict waits for a whole run with those rows.

Timing, read from the runs' timing tables (``worst`` rows of each corner's
table):

==================  ==========================  ==========================
figure              release 1.0                 release 1.1 (ECO)
==================  ==========================  ==========================
setup, func         +60.6 / +174.3 / +222.2 ps  +16.8 / +172.8 / +224.7 ps
hold, func          +36.1 / +20.5 / +7.4 ps     +31.7 / +20.7 / +6.4 ps
setup, shift        +505.3 / +635.1 / +707.4    +481.7 / +618.7 / +695.8
static drop         0.77% VDD (4.86 mV),        0.74% VDD (4.64 mV),
                    0.76% VSS (4.79 mV)         0.73% VSS (4.58 mV)
mutants             29 of 30, control 20 of 20  29 of 30, control 20 of 20
==================  ==========================  ==========================

Corners are SS / TT / FF. The release's figures are those of ``signoff-07``.
The ECO's worst setup path at SS runs in released logic, from
``allocation.stage_miss[45]`` to the victim field of MSHR entries 17 and 0
(+16.8 ps); the ECO's hold at FF meets the top's 6 ps by 0.4 ps.

Mutants: the release's survivor is the fill encoder's check bit of group 5,
as before. The ECO's survivor holds group 1's read-done term of the
corrected flag at 1, which only a correction in lane 1 or 9 shows, and the
ports plant flips in lane 0 only; the white-box run fails on it (C16 of the
design review).

Constraint audit
----------------

The audit decides sdc, constrained, exceptions and clocks in one session
for each mode at SS, four sessions in all, each single-threaded. Each
session traces the port bits one by one (the ``before`` pass), then again
after it replays the exceptions (the ``after`` pass), and writes its table
in blocks of about 42 bits. The sessions started at 10:36. Until 11:55 the
rest of both runs, a views run of the ECO and CI ran beside them; from then
on only the four sessions ran (load average 4.0).

==================  ===========  ===========  ===========  ===========
bits at time-out    release,     release,     ECO,         ECO,
                    functional   shift        functional   shift
==================  ===========  ===========  ===========  ===========
first pass          1,980        2,073        2,085 (all)  2,083 (all)
second pass         0            0            229          339
==================  ===========  ===========  ===========  ===========

With the machine quiet a block of 37 to 42 bits took five minutes, 7 to 8 s
a bit, against 19 to 20 s in ``signoff-08``; one stretch of about 1,000 bits
of each session went through in ten to fifteen minutes between 11:45
and 12:20. A session needs
both passes, about seven hours at these rates, and the four hours
ended first. The four rows of each configuration stay in
``signoff/pending`` with this measurement.

Power and other figures
-----------------------

============================  ==================  ==================
figure                        release 1.0         release 1.1 (ECO)
============================  ==================  ==================
power at SS                   146.2 mW            140.3 mW
in the macros, clock tree     125.5, 5.0 mW       120.0, 5.0 mW
coverage, lines / branches    99.5% / 98.5%       99.4% / 98.0%
synthesized cells             70,884              71,261
cell area                     13,122 um2          13,259 um2
wire                          658 mm              692 mm
============================  ==================  ==================

Both power figures come from each configuration's own workload run. The
ECO's coverage leaves out two more lines and two more branches than the
release's, in the patched sources.
