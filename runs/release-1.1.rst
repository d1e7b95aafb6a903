Release 1.1
===========

Release 1.1 of Rottnest-MSHR is commit ``72a6ec3`` (tag ``release-1.1``):
release 1.0's RTL, constraints and flow unchanged (``route-09``, final DEF
sha256 ``5e17116c``), and the functional ECO ``eco-08`` on its routed
database, made from the patches in ``eco/`` by the stage script
``eco/eco1.tcl`` (final DEF sha256 ``3bf9cab9``). It adds the
corrected-error report: the registers ``CORR_FILL``, ``CORR_VICTIM`` and
``CORR_FIRST`` and revision 2 in ``ID`` (*Rottnest-MSHR interface*,
Registers and Corrected errors; *Rottnest-MSHR specification*, Release 1.1
as an ECO). Release 1.0 stays tagged (``release-1.0``) and buildable.

The whole run ``signoff-11`` (record ``runs/signoff-11.rst``) judged a clean
checkout of ``9d9c004`` with an empty build folder: it rebuilt both layouts
to the checksums above and judged both configurations side by side, the
ECO's with ``--record``. ``72a6ec3`` is ``9d9c004`` with the four rows that
this run wrote to ``runs/signoff.csv``; later commits change documents and
the reasons of ``signoff/pending`` only.

Verdicts
--------

=====================================  =============  =======================================
configuration                          verdict        checks
=====================================  =============  =======================================
release 1.1, ``rottnest_mshr_eco1``    SIGNOFF PASS   29 passed; not applicable: antenna,
                                                      rebuilt, levels, faults, and record,
                                                      whose 18 figures the run wrote
release 1.0, ``rottnest_mshr``         SIGNOFF OPEN   25 passed; open: sdc, constrained,
                                                      exceptions, clocks ('tool:' rows:
                                                      audit time-out); goals 5 of 5,
                                                      record 16 of 16
=====================================  =============  =======================================

Release 1.1's record check did not compare its figures in this run, because
a run with ``--record`` writes them instead. Fourteen of the 18 equal the
rows that ``record-02`` wrote at ``5f3f996``; the other four are the
constraint audit's and are new. A whole run without ``--record`` on
``72a6ec3``, which would compare all 18 with their rows, was not made; the
partial run ``record-03`` at ``1ab5191`` compared the figures of size,
placement, bench, routing, slack and power with the committed rows and
passed record 15 of 15 (``signoff-11.rst``).

ECO and release, before and after
---------------------------------

Sign-off figures of the release are those of ``signoff-07`` (given again by
``signoff-09`` to ``signoff-11``); the ECO's come from ``signoff-11``,
equal to ``signoff-10``'s. Clock figures come from ``make clock-report`` on
each final DEF, and cell figures from the stage's own count on ``eco-08``.

=========================================  ==========================  ==========================
figure                                     release 1.0 (``route-09``)  release 1.1 (``eco-08``)
=========================================  ==========================  ==========================
setup, func, SS / TT / FF                  +60.6 / +174.3 / +222.2 ps  +16.8 / +172.8 / +224.7 ps
hold, func, SS / TT / FF                   +36.1 / +20.5 / +7.4 ps     +31.7 / +20.7 / +6.4 ps
setup, shift, SS                           +505.3 ps                   +481.7 ps
clock insertion at SS                      369.2 ps                    370.7 ps
clock skew, flops and macro clock pins     50.1 ps                     50.6 ps
static drop, VDD / VSS                     0.77% (4.86 mV) / 0.76%     0.74% (4.64 mV) / 0.73%
power at SS, workload activity             146.2 mW                    140.3 mW
standard cells, without fillers and taps   92,981                      93,984
SLVT share, hold-buffer share of area      13.8%, 4.45%                14.6%, 4.43%
scan chain lengths                         958 to 959                  966 to 968
coverage of lines and branches             99.5%, 98.5%                99.4%, 98.0%
mutants caught                             29 of 30                    29 of 30, control 20 of 20
constraint audit                           open: time-out              pass (21, 19, 3, 16 items)
=========================================  ==========================  ==========================

The ECO's goals passed 9 of 9: cells added 1,282 (at most 3,000), nets
rerouted 7,684 (at most 15,000), setup and hold at every corner with the
top's 6 ps of hold at FF (met by 0.4 ps), and the release's targets of
SLVT share, hold-buffer area, static drop per rail and the bench.

Frozen: sign-off's frozen check found the ports, the pins, their order, the
outline and the place of every released cell unchanged (6 of 6). The patch
removes 279 released cells that it leaves without loads; they are listed in
``signoff/rottnest_mshr_eco1.frozen.toml``, and no released cell was moved
or resized.

Views delivered
---------------

``make eco-views`` writes them into ``build/eco/views`` from the ECO's final
database, and checks them; ``make eco-views-database`` fails if the manifest
names another database. The figures are those of ``eco-08``'s record, at
``3520ccb``; no input of the views changed after it.

===========================================  ==========================================
view                                         check
===========================================  ==========================================
GDS, merged with the kit's cells             one top cell, outline and pin labels as
                                             in the abstract
abstract LEF                                 every pin on its side and layer as in the
                                             DEF, M1 to M7 obstructed, M9 supply pins;
                                             0 failures
netlist                                      EQUIVALENT to the patched RTL's synthesis
                                             (``make eco-equiv-routed``)
Liberty, functional mode, slow and fast,     no view kinder than the block's own timing
a session a corner                           by more than 1 ps at any of 8,336 checks a
                                             corner (at most +0.23 ps SS, +0.12 ps FF)
Liberty, shift mode, slow and fast,          none kinder by more than 1 ps at any of
a session a corner (new in 1.1)              8,332 checks a corner (at most +0.65 ps
                                             SS, +0.66 ps FF)
SPEF, slow and fast                          read back onto the netlist
SDC of the func and shift modes              not checked
port clock latency table                     ``make port-latency``: core clock 173.4 to
                                             333.2 ps at SS, 109.1 to 204.9 ps at FF
===========================================  ==========================================

The scan chains hold 966 to 968 flops where release 1.0's held 958 to 959,
so a top's scan patterns of release 1.0 do not fit 1.1.

Checks not run or not complete
------------------------------

* The record check of release 1.1 was not applicable in ``signoff-11``
  (figures written, not compared), and no whole run has compared them.
* Release 1.0's constraint audit timed out again, so its four checks stay
  open as 'tool:' rows; the early run and ``make clock-report`` stand in.
  Release 1.0's record holds none of the audit's four figures either, so if
  its audit ends, its record check fails until a run with ``--record``
  writes them.
* The ECO's audit ended 17 minutes before its four hours (functional
  session), and in ``signoff-09`` it timed out on the same layout, so a
  later run may fail these checks, which have no pending rows in the ECO's
  configuration.
* One mutant of the ECO's patch logic survives every port-level run (C16
  of the design review: group 1's read-done term of the corrected flag held
  at 1); the white-box run, which sign-off's bench cannot be, catches it.
  Release 1.0's survivor (the fill encoder's check bit of group 5) stays.
* The ECO's hold at FF is +6.4 ps, 0.4 ps above the top's 6 ps.
* The kinds of checks that ``release-1.0.rst`` lists as not run or not
  complete (its counts are release 1.0's) apply to release 1.1 too, and the
  views' open items are under Not checked in ``doc/integration.rst``.

After the release
-----------------

``signoff-12`` judged ``a1ef491``, which gives every tool six hours, without
``--record`` on release 1.1's run: SIGNOFF PASS, 30 passed, record 20 of 20
with all 18 recorded figures equal to their rows. The audit's functional
session took 4 h 00 min there, past the four hours of this release's
configuration, so the six hours of ``a1ef491`` are needed for the audit to
end on this layout. The first three items of the list above are settled by
that run, in which release 1.0's audit ended too and wrote its four figures
(``4002922``); the other items stand.
