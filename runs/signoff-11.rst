Sign-off 11: whole run of release 1.0, and of release 1.1 with --record
========================================================================

The eleventh whole run judged a clean checkout of ``9d9c004`` with an
empty build folder. ``make`` of the targets that ``make signoff`` depends on synthesized the
released RTL and the patched copy and rebuilt the layout of ``route-09``
(final DEF sha256 ``5e17116c``) and the ECO's layout ``eco-08`` (final DEF
sha256 ``3bf9cab9``) in 8 minutes, both to the checksums of their records.
From 22:28 the two configurations ran side by side as ``make signoff`` runs
them, ``signoff run -j 4``, with one change: the ECO's run had ``--record``,
so that its constraint audit, if it ended, would write the four figures
that ``signoff-10`` failed on. The ECO's run ended at 02:30 and the
release's at 02:50. Both configurations give every tool four hours
(``patience = 4``).

.. code-block:: text

   SIGNOFF OPEN rottnest_mshr (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rottnest_mshr-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   PASS  exceptions   3 of 3 items passed, 14498 s      (ECO)
   PASS  clocks       16 of 16 items passed, 14498 s    (ECO)
   PASS  constrained  19 of 19 items passed, 14499 s    (ECO)
   PASS  sdc          21 of 21 items passed, 14500 s    (ECO)
   PASS  goals        9 of 9 items passed, 0 s          (ECO)

Release 1.1's configuration gave SIGNOFF PASS: 29 checks passed, the
constraint audit's four among them, and none failed or was open. Record
was not applicable because the run wrote its figures instead of comparing
them, as a run with ``--record`` does: 18 figures, of which 14 equal the
rows that ``record-02`` wrote and four are new, the audit's
``timed_endpoints`` 68,394, ``exceptions`` 13, ``excepted_endpoints`` 260
and ``max_delays_ns`` 0.901 (equal to ``signoff-10``'s audit and to the
ECO's early run). The next commit holds those four rows and nothing else,
so a whole run without ``--record`` on it compares every figure of this
run with a row; that run was not made. The partial run ``record-03``
(``signoff run -j 4 signoff/rottnest_mshr_eco1.toml --only
size,placement,bench,routing,slack,power,record`` in the clean clone
of ``a108c28`` in which CI had built the layouts, brought to ``1ab5191``,
whose later commits change documents only) compared the figures
of those checks with the committed rows: record 15 of 15 items passed,
SIGNOFF PARTIAL, 7 passed. The audit's four figures were not compared in
it, since the audit did not run.

Every figure of the ECO's ``report.json`` equals ``signoff-10``'s (108
figures compared) but the bench's simulation time (3.955 s against
4.182 s), so the tables of ``signoff-10.rst`` stand for this run:

==================  ==========================  ==========================
figure              release 1.0                 release 1.1 (ECO)
==================  ==========================  ==========================
setup, func         +60.6 / +174.3 / +222.2 ps  +16.8 / +172.8 / +224.7 ps
hold, func          +36.1 / +20.5 / +7.4 ps     +31.7 / +20.7 / +6.4 ps
setup, shift        +505.3 / +635.1 / +707.4    +481.7 / +618.7 / +695.8
static drop         0.77% VDD (4.86 mV),        0.74% VDD (4.64 mV),
                    0.76% VSS                   0.73% VSS
power at SS         146.2 mW                    140.3 mW
mutants             29 of 30, survivor 14       29 of 30, survivor 13
==================  ==========================  ==========================

Corners are SS / TT / FF. The ECO's goals passed 9 of 9: cells added 1,282
(at most 3,000), nets rerouted 7,684 (at most 15,000), setup +16.8 ps at SS
and hold +6.4 ps at FF (at least the top's 6 ps), and the release's other
targets. Its frozen check passed 6 of 6.

Release 1.0's configuration gave the verdict and figures of ``signoff-07``,
``signoff-09`` and ``signoff-10``: SIGNOFF OPEN, 25 checks passed, the four
audit rows open and nothing else, goals 5 of 5 and record 16 of 16. Every
figure of its ``report.json`` equals ``signoff-10``'s (83 compared) but the
bench's simulation time. Its audit sessions timed out at 02:49 (functional)
and 02:50 (shift) with the first pass done and 1,704 and 1,838 of about
2,085 bits of the second; at the 7.5 to 8 s a bit of their last hour, they
needed about 50 and 32 minutes more, so a session of the release needs
about 4 h 50 min. The four rows of ``signoff/pending`` stay, with this
run's measurement.

Constraint audit
----------------

The audit sessions started between 22:46 and 22:50, and from about 23:10
the four sessions ran alone; nothing else ran on the machine until the
ECO's run ended.

==================  ===========  ===========  ===========  ===========
session at SS       release,     release,     ECO,         ECO,
                    functional   shift        functional   shift
==================  ===========  ===========  ===========  ===========
started             22:49        22:50        22:47        22:46
first pass ended    about 01:12  about 01:05  about 00:33  about 00:28
second pass         1,704        1,838        2,085 (all)  2,083 (all)
ended               time-out     time-out     02:30        02:14
==================  ===========  ===========  ===========  ===========

Counts are the port bits in each session's table (``before-port`` and
``after-port`` rows), sampled every five minutes. As in ``signoff-10``, each
pass had one stretch of about 1,000 bits in ten to thirty minutes; elsewhere
the ECO's sessions traced 5.5 to 7 s a bit and the release's 7.5 to 8 s. The
ECO's functional session ended 17 minutes before its four hours, so whether
the ECO's audit ends inside them stays a matter of minutes.

Constraint audit figures are the run's own; no figure was written to
``runs/signoff.csv`` by hand.
