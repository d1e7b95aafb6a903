Runs
====

Each run that decided something has a record beside this table. Slack is in
picoseconds at SS for setup and at FF for hold, from the flow's own timing
with placement or extracted parasitics, unless the record says sign-off. Area
is the cell area with the 32 macros.

==============  ===========  ==============  ========  ==========  =========  ========  =====  ==========
run             RTL          stage reached   WNS       TNS         hold       overflow  DRC    area (um2)
==============  ===========  ==============  ========  ==========  =========  ========  =====  ==========
``synth-01``    ``29f75ee``  synthesis       n/a       n/a         n/a        n/a       n/a    12,506
``place-01``    06:55 tree   placement       -229      -179,000    n/a        0         n/a    n/a
``place-02``    07:05 tree   placement       -15.7     -185        n/a        n/a       n/a    14,984
``place-03``    07:05 tree   placement       -26.4     -417        n/a        n/a       n/a    14,966
``place-04``    ``1484804``  placement       +12.3     0           n/a        n/a       n/a    15,326
``route-01``    ``1484804``  GDS             +3.0      0           +6.7       0         0      16,081
``route-02``    ``1d788b6``  GDS             +26.6     0           +5.8       0         0      16,109
``signoff-01``  ``aea8f8c``  sign-off        -58.9     -720        n/a        n/a       0      n/a
``route-03``    ``2ff03d7``  GDS             +50.4     0           +7.6       0         0      16,255
``signoff-02``  ``2ff03d7``  sign-off        +54.2     0           +6.9       n/a       0      n/a
``route-04``    ``2ff03d7``  GDS             +46.9     0           +5.8       0         0      16,168
``route-05``    ``2ff03d7``  GDS             +44.3     0           +6.3       0         0      16,367
``route-06``    ``2ff03d7``  GDS             +40.5     0           +6.1       0         0      16,304
``signoff-03``  ``2ff03d7``  sign-off        n/a       n/a         n/a        n/a       n/a    n/a
``signoff-04``  ``2ff03d7``  sign-off        +44.2     0           +3.2       n/a       0      16,198
``audit-01``    ``2ff03d7``  partial run     n/a       n/a         n/a        n/a       n/a    n/a
``route-07``    ``19c053f``  GDS             +24.1     0           +6.2       0         0      16,542
``signoff-05``  ``19c053f``  partial run     n/a       n/a         n/a        n/a       n/a    n/a
``route-08``    ``19c053f``  GDS             +38.1     0           +8.2       0         0      16,333
``signoff-06``  ``19c053f``  partial run     +44.2     0           +5.8       n/a       n/a    n/a
``route-09``    ``19c053f``  GDS             +39.1     0           +10.2      0         0      16,497
``record-01``   ``19c053f``  partial run     +60.6     0           +7.4       n/a       n/a    16,391
``signoff-07``  ``19c053f``  sign-off        +60.6     0           +7.4       n/a       0      16,391
``signoff-08``  ``19c053f``  sign-off        +60.6     0           +7.4       n/a       0      16,391
``eco-01``      ``bcf44b0``  GDS             -149.6    -5,098      +12.3      0         0      16,722
``eco-02``      ``cb10818``  GDS             -217.0    -5,465      +12.3      0         0      16,722
``eco-03``      ``48f2107``  GDS             -54.3     -1,000      +11.9      0         0      16,721
``eco-08``      ``a9a5639``  GDS             +0.6      0           +8.3       0         0      16,634
``signoff-09``  ``19c053f``  sign-off        +60.6     0           +7.4       n/a       0      16,391
``signoff-09``  ECO          sign-off        +16.8     0           +6.4       n/a       0      16,634
``record-02``   ECO          partial run     +16.8     0           +6.4       n/a       n/a    16,634
``signoff-10``  ``19c053f``  sign-off        +60.6     0           +7.4       n/a       0      16,391
``signoff-10``  ECO          sign-off        +16.8     0           +6.4       n/a       0      16,634
``signoff-11``  ``19c053f``  sign-off        +60.6     0           +7.4       n/a       0      16,391
``signoff-11``  ECO          sign-off        +16.8     0           +6.4       n/a       0      16,634
``record-03``   ECO          partial run     +16.8     0           +6.4       n/a       n/a    16,634
``signoff-12``  ``19c053f``  sign-off        +60.6     0           +7.4       n/a       0      16,391
``signoff-12``  ECO          sign-off        +16.8     0           +6.4       n/a       0      16,634
``trial-01``    ECO, 800 ps  clock tree      -55.2     -3,001      +14.8      n/a       n/a    16,766
``route-10``    ``dccff6d``  GDS             +32.1     0           +11.2      0         0      16,688
``route-11``    ``dccff6d``  GDS             +32.1     0           +9.0       0         0      16,688
``signoff-13``  ``dccff6d``  sign-off        +34.3     0           +7.0       n/a       0      16,688
``bench-04``    ``dccff6d``  partial run     n/a       n/a         n/a        n/a       n/a    n/a
==============  ===========  ==============  ========  ==========  =========  ========  =====  ==========

``place-01`` to ``place-03`` used netlists of RTL that was not yet committed
whole (the allocation stage was written after the protocol models reported),
so they name the time of the tree. ``place-02`` and ``place-03`` share
``place-02.rst``. The area of ``synth-01`` is the synthesis report's, with
the macros at their Liberty area.

``signoff-02`` was stopped in the constraint audit, so its slack comes from
the run's timing reports; no verdict or record was written. ``signoff-03``, the
whole run on ``route-05``, failed crossings in its first minutes and was
stopped; its record is in ``route-06.rst``. ``signoff-04`` ended in SIGNOFF
OPEN, and its area is sign-off's cell area with the macros.

``signoff-05`` and ``signoff-06`` ran only sign-off's power and ir checks
(and slack, on ``route-08``) on the layouts of ``route-07`` and ``route-08``;
both are recorded in ``route-07.rst`` with those layouts. ``route-07`` used
the grid of ``route-06`` in a copy of the flow of ``3c2871f``.

``audit-01`` ran sign-off's sdc, constrained, exceptions and clocks alone
with sign-off 1.6d on ``route-06`` and was stopped after 16 minutes, with 80
port bits traced in the functional session at SS; ``record-01`` ran size,
placement, routing, power and slack with ``--record`` on ``route-09`` and
wrote ``runs/signoff.csv`` at ``daba594``. Both are recorded in
``signoff-07.rst``.

``eco-01`` to ``eco-03`` are release 1.1's ECO on the routed database of
``route-09``, made from the RTL of ``19c053f`` with ``eco/rtl.patch``;
``eco-01`` was not equivalent to the patched RTL, and all three are recorded
in ``eco-03.rst``.
``signoff-08`` gave every tool four hours and was stopped in the constraint
audit after 107 minutes, with every other check passed and no verdict
written; its slack and area are sign-off's, as in ``signoff-07``.

``signoff-07`` is the whole run of release 1.0, in a clean checkout of
``daba594`` (``signoff-07.rst``, ``release-1.0.rst``).

Records of other kinds: ``bench-02`` (mutant survivors, inherited
writebacks, the counter high half), ``bench-03`` (seeds of the random runs,
the seed sweeps and sign-off's design, bench, coverage and mutants on both
configurations at ``da038f6``), ``gatesim-01`` (scan flush and reset from
unknown on the routed netlist) and ``views-01`` (routed equivalence and
hand-off views).

``eco-08`` is release 1.1's ECO with setup met (``eco-08.rst``).
``signoff-09`` is ``make signoff`` in a clean checkout of ``3520ccb``, which
judged the release (first ``signoff-09`` row) and the ECO (second row) side
by side (``signoff-09.rst``). ``record-02`` ran size, placement, bench,
routing, slack and power with ``--record`` on the ECO's configuration and
layout ``eco-08`` at ``5f3f996`` and wrote the ECO's rows of
``runs/signoff.csv``, equal to the figures of ``signoff-09``; it is recorded
in ``signoff-09.rst``.
``signoff-10`` is ``make signoff`` in a clean checkout of ``5b84cf0``,
with the ECO's rows written; its ECO run ended the constraint audit and
failed only record, on the audit's four figures that no run had written
(``signoff-10.rst``).
``signoff-11`` judged a clean checkout of ``9d9c004`` as ``make signoff``
does, with ``--record`` on the ECO's run: release 1.0 OPEN on its four audit
rows as before, and release 1.1 SIGNOFF PASS, its audit ended and its four
figures written (``signoff-11.rst``); release 1.1 is recorded in
``release-1.1.rst``.
``record-03`` compared the ECO's figures of size, placement, bench, routing,
slack and power with the rows of ``runs/signoff.csv`` at ``1ab5191``
(record 15 of 15; ``signoff-11.rst``).
``signoff-12`` judged a clean checkout of ``a1ef491``, six hours a tool, with
``--record`` on release 1.0's run: release 1.1 SIGNOFF PASS with its
record compared (``signoff-12.rst``); release 1.0 SIGNOFF PASS, its audit
ended after 5 h 05 min and its four audit figures written.
``trial-01`` placed release 1.1's RTL at 800 ps with the release's flow and
built its clock tree (``trial-01.rst``); its slack is the flow's after the
tree, with wires estimated from placement.
``route-10`` and ``route-11`` are the mended RTL with release 1.1's patches
folded in, laid out anew by the flow of ``4dd7479`` and, for ``route-11``,
the routed ECO stage of ``1559b15`` that brought the skew within its limit
(``route-10.rst``). A partial run on ``route-10`` failed crossings on a
scan chain that ended on a synchronizer's first stage, and the whole run
begun on ``route-10`` was stopped after its clock report failed; both are
in ``route-10.rst``.
``signoff-13`` judged a clean checkout of ``1559b15`` (``route-11``) with
``--record`` and gave SIGNOFF PASS; ``bench-04`` ran the bench's checks on
``f498ccc`` with the case added for the run's two new mutant survivors
(``signoff-13.rst``).
