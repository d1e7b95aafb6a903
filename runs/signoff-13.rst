Sign-off 13: whole run of route-11, with --record
=================================================

The thirteenth whole run judged a clean checkout of ``1559b15``: the RTL of
``dccff6d`` (release 1.1's function with the three mends) laid out as
``route-11``. The build folder was seeded with a copy of the synthesized
netlist and layout of ``route-11`` from the working tree of the same
commit; ``make synth final`` redid nothing, and the final DEF kept its
checksum (``097e9cad``). From 22:28 the configuration ran as ``make signoff``
runs it, ``signoff run -j 4 signoff/rottnest_mshr.toml``, with ``--record``,
because the layout is new and every recorded figure of
``runs/signoff.csv`` belonged to ``route-09``. Its constraint audit had six
hours a tool, as the configuration gives.

A first whole run on ``route-10`` was stopped after 36 minutes when that
layout's clock report failed (``route-10.rst``).

Beside the audit sessions, CI ran on clean clones twice (about ten minutes
each, at 22:37 and 23:39), a partial run of the new bench case's checks on
three cores (``bench-04``, 23:19 to 23:29) and the hand-off views and
pictures one session at a time on four threads.

.. code-block:: text

   SIGNOFF PASS rottnest_mshr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  clocks       16 of 16 items passed, 14186 s
   PASS  exceptions   3 of 3 items passed, 14186 s
   PASS  constrained  19 of 19 items passed, 14186 s
   PASS  sdc          21 of 21 items passed, 14187 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The checks that end early all passed: lock 2/2, placement 4/4, size 2/2,
structure 7/7, grid 7/7, design 14/14, lvs 7/7, equiv 6/6, crossings 5/5,
macros 7/7, power 4/4, rtl 7/7, bench 16/16, parasitics 3/3, electrical
13/13, slack 36/36, corners 11/11, ir 2/2, coverage 3/3, routing 6/6,
gatesim 24/24, drc 3/3 and mutants 2/2. Not applicable: frozen (the
configuration freezes nothing), rebuilt (no view listed) and antenna (the
kit has no rules).

=============================  ===========  ===========  ===========
slack (ps), from sta.tsv       SS           TT           FF
=============================  ===========  ===========  ===========
setup, func                    +34.3        +163.1       +216.7
hold, func                     +35.1        +23.6        +7.0
setup, shift                   +429.4       +587.7       +675.0
hold, shift                    +35.1        +23.6        +7.0
=============================  ===========  ===========  ===========

Hold at FF leaves +7.0 ps against the 6 ps that the top needs; the flow
read +9.0 ps, so the flow's extraction was 2.0 ps kinder than sign-off's,
inside the 2.9 ps that the hold margin allows for. The static drop is
0.74% on VDD and 0.73% on VSS at SS, at 140.4 mW (120.0 mW in the macros).

The mutants check passed at 29 of 30 and 100% of the control mutants, with
three survivors: 13 (the corrected flag of fill group 1, C16 in the design
review, caught by the white-box run) and two in the R-beat mend, 'status ==
ISSUED' stuck at 1 in MSHR 18 and 'sent <= 0' inverted in MSHR 11. The new
case ``beats_in_every_mshr`` (``f498ccc``) fails on both. ``bench-04`` ran
lock, design, bench, coverage, mutants and gatesim on ``f498ccc`` (three
cores, its own folder): bench 16/16, coverage 99.4% of lines and 98.6% of
branches, mutants 29 of 30 with survivor 13 alone, control 100%, gatesim
24/24, and every bench figure as before.

The constraint audit ended at 02:25, 3 h 56 min after the run began,
inside its six hours, and passed: sdc 21/21, constrained 19/19, exceptions
3/3 and clocks 16/16; goals passed 5 of 5. The run wrote the 18 figures of
``runs/signoff.csv`` for the configuration, which replace ``route-09``'s:

======================  ============  ============
figure                  ``route-09``  ``route-11``
======================  ============  ============
synth_cells             70,884        71,585
cell_area_um2           13,122.5      13,313.5
wire_length_um          658,344       677,096
power_mw                146.2         140.4
setup_slack_ns          0.0606        0.0343
hold_slack_ns           0.0074        0.0070
timed_endpoints         67,794        68,514
excepted_endpoints      192           260
======================  ============  ============

The other ten figures (the bench's five, die and core area, period, 13
exceptions and 0.901 ns of longest bound) are unchanged. The record check
was not applicable, because the run wrote its figures; no run has yet
compared them.
