Sign-off 8: whole run on route 9 with four hours a tool, stopped in the audit
============================================================================

The eighth whole run is ``make signoff`` in a clean checkout of ``ba58f1c``,
which gives every sign-off tool four hours (``patience = 4``) and had taken
the four audit rows off the pending list. It found synthesis and the layout
of ``route-09`` up to date (final DEF sha256 ``5e17116c``) and ran
``signoff run -j 4``. Every check except the constraint audit passed within
82 minutes. The audit's two sessions were then tracing port bits at 19 to
20 s a bit, and the run was stopped after 107 minutes, so it wrote no
verdict.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  slack        36 of 36 items passed, 2183 s
   PASS  power        4 of 4 items passed, 2883 s
   PASS  ir           2 of 2 items passed, 3139 s
   PASS  drc          3 of 3 items passed, 4510 s
   PASS  gatesim      24 of 24 items passed, 4559 s
   PASS  mutants      2 of 2 items passed, 4914 s
           note: survivor 14 (all): rtl/secded_encode.sv:46: fill_buffer.g_group[5].u_encode.check[3] inverted

Passed (23): lock, size, placement, structure, design, grid, macros,
crossings, equiv, lvs, coverage, bench, electrical, parasitics, slack,
corners, rtl, power, ir, routing, drc, gatesim and mutants. Goals and record
run after the audit and were not reached.

Constraint audit
----------------

The audit checks sdc, constrained, exceptions and clocks in one session for
each mode at SS. Each session traces every one of the 2,146 port bits on its
own, and traces each again after it replays the exceptions. The sessions
started at 01:24 (shift) and 01:27 (functional) and write their table of
bits in blocks of 42. The functional session wrote its blocks of traced
bits at 02:12 and 02:26, and the shift session at 02:13 and 02:27: 42 bits
in 13 to 14 minutes, 19 to 20 s a bit. From 02:13 nothing but the two
sessions ran on the 15-core machine (load average 2.0), so the rate is the
audit's own. Until 02:13 the run's gate-level and mutation checks, and an
equivalence proof and bench builds of release 1.1, ran beside them.

==================  ===============  ===============
figure              functional, SS   shift, SS
==================  ===============  ===============
bits traced         203 in 60 min    222 in 63 min
last bit written    ``axi_rdata``    ``axi_rdata``
rate, machine idle  20.2 s a bit     19.0 s a bit
memory              4.3 GB           4.3 GB
==================  ===============  ===============

At that rate a session needs about 4,300 traces, or some 23 hours, against
the four hours allowed. A clean-checkout run of ``3bc9118`` had traced 1,494
bits in its first hour, about 2.4 s a bit, which gave the four hours; that
rate did not show here. The run was stopped instead of waiting three more
hours for the time-out. The four rows are back in ``signoff/pending`` with
this measurement. The session logs show a warning that no common period
exists between ``clk`` and ``ring_clk`` about once for each traced bit,
which suggests a full timing update for each bit.

The counts of 161 and 180 bits that ``signoff-07`` gave for its sessions,
and the 80 of ``audit-01``, are rows of that table when the sessions ended,
and so lag the bits traced by up to one block.

The stand-ins stay as they are: the early run on the final DEF (sdc 21 of
21, constrained and exceptions pass on ``route-09``) and ``make
clock-report`` (insertion 369.2 ps of 380, skew 50.1 ps of 60), both in CI.
