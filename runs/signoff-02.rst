Sign-off 2: second whole run, stopped in the constraint audit
=============================================================

The second whole ``signoff run -j 4 --record`` ran on the layout of
``route-03`` (RTL ``2ff03d7``, flow ``7d8b635``, tools given twice the usual
time) in a separate checkout of ``c614232``. It was stopped after 105
minutes, when every check but the four of the constraint audit had
reported, because the audit could not end in time (below). No verdict and no
record were written.

Passed (19): size, design, structure, placement, grid, crossings, lvs,
macros, equiv, parasitics, corners, bench, routing, power, rtl, coverage,
drc, gatesim and mutants. The netlist checks read the layout's netlist now
that no cell shares a net's name.

Failed:

* electrical: one hold buffer's output at 322 ps against 320 ps at SS
  (``hold19540``, an ``HB1xp67`` on a 14 fF net), and ``slc_miss_level[0]``
  meeting an inverter beside its port buffer. ``route-04`` and ``route-05``
  answer both.
* slack: every slack item passed, so the pending row of the setup miss of
  ``signoff-01`` had to go.
* ir: 7.3% on VDD and 6.7% on VSS at the macros, see ``route-05``.

Worst slack in ns, from the run's timing reports:

========  ===========  ===========
mode      setup        hold
========  ===========  ===========
func SS   +0.0542      +0.0165
func TT   +0.1661      +0.0146
func FF   +0.2154      +0.0069
shift SS  +0.4715      +0.0165
shift TT  +0.6137      +0.0146
shift FF  +0.6933      +0.0069
========  ===========  ===========

The rtl check passed with a note that 168 of 50,509 compare points, among
them the W queue's output payload behind the new hold multiplexer, rest on
20,000 random cycles and not on a proof.

The audit sessions of sdc, clocks, exceptions and constrained trace each of
the 2,146 port bits on its own in a whole run. After 55 minutes the SS
sessions had traced about 250 bits. A session of the same timer on the same
netlist, parasitics and constraints took 12 to 13 s for one
``find_timing_paths -from`` on a single ``axi_rdata`` bit, with the ring
clock at 5,000 ps or at 4,505 ps, so the session would need about seven
hours at any time limit that a run can use. The early run, which traces the
bits of a bus together, stands in, and the four checks stand in
``signoff/pending`` with a ``tool:`` reason.
