Sign-off 12: whole run with six hours a tool, release 1.0 with --record
=======================================================================

The twelfth whole run judged a clean checkout of ``a1ef491``, which gives
every tool of both configurations six hours (``patience = 6``, from the
audit sessions that ``signoff-11`` measured). The build folder was seeded
with a copy of ``signoff-11``'s layouts and netlists (from ``9d9c004``,
whose inputs of synthesis and layout ``a1ef491`` leaves as they were).
``make`` of the targets that ``make signoff`` depends on redid only the
ECO's design file and patch check, and both final DEFs kept their
checksums (``5e17116c`` for ``route-09``, ``3bf9cab9`` for ``eco-08``).
From 04:01 the two configurations ran side by side as ``make signoff`` runs
them, ``signoff run -j 4``, with one change: release 1.0's run had
``--record``, so that its constraint audit, if it ended, would write its
four figures. Release 1.1's run had no ``--record``, so that its 18 recorded
figures were compared with their rows for the first time.

Beside the audit sessions, at most four cores were busy apart from a few
seconds: during the run's first half hour, the bench changes of ``bench-03``
were simulated one run at a time with two-core partial sign-off runs; then
sign-off's design, bench, coverage and mutants checks of ``da038f6`` on both
configurations (two cores each, 04:49 to 04:57), their gatesim check (two
cores each, 05:19 to 05:31), the trial at 800 ps (four threads, about seven
minutes in all between 05:06 and 05:39, ``trial-01``), and the seed runs and
source checks of CI's side lane on one or two cores (05:38 to 05:50). From
05:50 the audit sessions ran alone (load average 4.0 when sampled at 06:56).

.. code-block:: text

   SIGNOFF PASS rottnest_mshr-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  exceptions   3 of 3 items passed, 15846 s      (ECO)
   PASS  clocks       16 of 16 items passed, 15846 s    (ECO)
   PASS  constrained  19 of 19 items passed, 15846 s    (ECO)
   PASS  sdc          21 of 21 items passed, 15847 s    (ECO)
   PASS  goals        9 of 9 items passed, 0 s          (ECO)
   PASS  record       20 of 20 items passed, 0 s        (ECO)
   SIGNOFF PASS rottnest_mshr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   PASS  clocks       16 of 16 items passed, 19760 s    (release)
   PASS  exceptions   3 of 3 items passed, 19760 s      (release)
   PASS  constrained  19 of 19 items passed, 19761 s    (release)
   PASS  sdc          21 of 21 items passed, 19762 s    (release)
   PASS  goals        5 of 5 items passed, 0 s          (release)

Release 1.1's configuration gave SIGNOFF PASS with every check run and
passed, record among them: its 18 figures, the audit's four included
(``timed_endpoints`` 68,394, ``exceptions`` 13, ``excepted_endpoints`` 260,
``max_delays_ns`` 0.901), lay within their bounds of the rows that
``record-02`` and ``signoff-11`` wrote, and equal them. Every figure of its
``report.json`` equals ``signoff-11``'s (108 compared) but the bench's
simulation time (5.064 s against 3.955 s), so the figure tables of
``signoff-10.rst`` and ``signoff-11.rst`` stand for this run too. Its goals
passed 9 of 9 and its frozen check 6 of 6.

Release 1.0's configuration gave SIGNOFF PASS for the first time: 28
checks passed, the constraint audit's four among them, and none failed or
was open. Its audit sessions took 5 h 05 min (functional) and 4 h 42 min
(shift), inside the six hours and past the four of every earlier run.
Record was not applicable because the run wrote its figures: 18, of which
14 equal the rows that ``record-01`` wrote and four are new, the audit's
``timed_endpoints`` 67,794, ``exceptions`` 13, ``excepted_endpoints`` 192
and ``max_delays_ns`` 0.901. ``4002922`` adds exactly those four rows, so a
later whole run compares all 18. Every figure that ``signoff-11``'s
report held is equal here but the bench's simulation time; the 20 new ones
are those of the audit and of the clock checks that only an ended audit
reports (insertion 313.1 ps to the register mean at SS, skew 45.6 ps, port
skew 16.3 ps, clock slew 45.0 ps). The four rows of ``signoff/pending``
(tool: time-out) are removed, since nothing fails under them.

Constraint audit
----------------

==================  ===========  ===========  ===========  ===========
session at SS       release,     release,     ECO,         ECO,
                    functional   shift        functional   shift
==================  ===========  ===========  ===========  ===========
started             04:26        04:26        04:25        04:28
first pass ended    about 07:05  about 06:50  about 06:30  about 06:20
second pass         2,085 (all)  2,083 (all)  2,085 (all)  2,083 (all)
ended               09:30        09:08        08:25        08:04
length              5 h 05 min   4 h 42 min   4 h 00 min   3 h 37 min
==================  ===========  ===========  ===========  ===========

Counts are the port bits in each session's table, sampled every five
minutes, and the start is that of each session's log. As in the earlier
runs, each pass had one stretch of about 1,000 bits in ten to thirty
minutes; elsewhere the sessions traced 6 to 9 s a bit. The ECO's functional
session took 4 h 00 min, which is past the four hours that ``signoff-11``
gave it and inside this run's six; its shift session took 3 h 37 min.

No figure was written to ``runs/signoff.csv`` by hand.
