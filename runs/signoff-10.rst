Sign-off 10: whole run of release 1.0 and release 1.1 with the ECO's record
==========================================================================

The tenth whole run is ``make signoff`` in a clean checkout of ``5b84cf0``
with an empty build folder, the first whole run after ``record-02`` wrote
the ECO's rows of ``runs/signoff.csv``. It synthesized the released RTL and
the patched copy, rebuilt the layout of ``route-09`` (final DEF sha256
``5e17116c``) and the ECO's layout ``eco-08`` (final DEF sha256
``3bf9cab9``) in 7 minutes, both to the checksums of their records, and
then ran ``signoff run -j 4`` on both configurations side by side from
17:25; the ECO's run ended at 21:27 and the release's at 21:43. Both configurations give every tool four hours
(``patience = 4``).

.. code-block:: text

   SIGNOFF OPEN rottnest_mshr (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rottnest_mshr-eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   PASS  sdc          21 of 21 items passed        (ECO)
   PASS  constrained  19 of 19 items passed        (ECO)
   PASS  exceptions   3 of 3 items passed          (ECO)
   PASS  clocks       16 of 16 items passed        (ECO)

The release gave the verdict and figures of ``signoff-07`` and
``signoff-09``: SIGNOFF OPEN, the four audit rows open and nothing else,
goals 5 of 5 and record 16 of 16.

The ECO's constraint audit ended inside its four hours for the first time,
and its four checks passed: sdc (21 of 21 items), constrained (19 of 19,
with the note that ``ring_rst_n`` and ``rst_n`` are timed by their
``set_max_delay`` alone), exceptions (3 of 3) and clocks (16 of 16). Its other 25 checks passed, frozen 6 of 6 and goals
9 of 9 among them, as in ``signoff-09``. The run failed one check, record:
the audit gives four figures (``timed_endpoints`` 68,394, ``exceptions``
13, ``excepted_endpoints`` 260, ``max_delays_ns`` 0.901) that no earlier
run had written to ``runs/signoff.csv``, because no earlier audit had
ended. ``record-02`` ran without the audit and wrote the other figures,
and the check's other 15 items passed. A run with ``--record`` that ends the
audit writes the four; an early run cannot (``--early`` goes without
``--record``). So release 1.1 is still not released.

Under the ECO's four rows of ``signoff/pending`` nothing failed, and
sign-off asked for their removal; they are removed. The release's four rows
stay, with this run's measurement.

Every figure that the two runs share with ``signoff-09`` is equal to it:
the timing tables below, the static drop, power, coverage and the mutants'
survivors.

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

Corners are SS / TT / FF, read from the ``worst`` rows of each corner's
timing table. Survivor 14 is the fill encoder's check bit of group 5, and
survivor 13 holds group 1's read-done term of the corrected flag at 1, which
the ports cannot reach (C16 of the design review).

Constraint audit
----------------

The audit sessions started between 17:42 and 17:47. All the other checks of
both runs had ended by 18:30; from then on the four sessions ran alone but
for a run of CI from 18:31 to 18:46 (load average 4.0 to 8).

==================  ===========  ===========  ===========  ===========
session at SS       release,     release,     ECO,         ECO,
                    functional   shift        functional   shift
==================  ===========  ===========  ===========  ===========
started             17:42        17:43        17:47        17:45
first pass          2,085 (all)  2,083 (all)  2,085 (all)  2,083 (all)
second pass         1,666        1,838        2,085 (all)  2,083 (all)
ended               time-out     time-out     21:27        21:08
==================  ===========  ===========  ===========  ===========

Counts are the port bits in each session's table (``before-port`` and
``after-port`` rows), sampled every five minutes. In each pass one stretch
of about 1,000 bits went through in ten to fifteen minutes; elsewhere a
block of about 42 bits took four to six minutes, 8 to 10 s a bit, as in
``signoff-09``. The stretch came earlier in the ECO's sessions, which ended
after 3 h 23 min (shift) and 3 h 40 min (functional); the release's needed
about 4.5 to 5 hours at these rates. Between ``signoff-09`` (ECO: 229 and
339 bits of the second pass at the time-out) and this run the time of a
session moved by more than an hour with no change to the design or the
constraints, so the ECO's audit may end inside the four hours or not.

CI
--

``.ci/run`` on a clean clone of ``5b84cf0`` with an empty HOME, beside the
four audit sessions: 30 passed, 0 failed, 888 s. It rebuilt both final DEFs,
proved the ECO's routed netlist EQUIVALENT to the patched RTL's synthesis
(409 s), and passed the white-box run at seeds 1 and 2.

What the ECO's record needs
---------------------------

The ECO's early run on its final DEF (``make eco1-early`` at ``d8edac4``,
in a copy of this run's build folder) gives the same four figures as this
run's audit (``timed_endpoints`` 68,394, ``exceptions`` 13,
``excepted_endpoints`` 260, ``max_delays_ns`` 0.901), but an early run
cannot write them. The next step is a run of the ECO's configuration with
``--record`` whose audit ends inside its four hours (a partial run of sdc,
constrained, exceptions and clocks, or a whole run), about four hours,
then a whole run of both configurations on the commit that holds the rows.
If that audit times out, the ECO's four rows come back with its
measurement.
