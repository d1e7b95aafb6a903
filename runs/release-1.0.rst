Release 1.0
===========

Release 1.0 of Rottnest-MSHR is commit ``daba594``: RTL of ``19c053f``,
flow and constraints as committed there, and the layout ``route-09`` that
they build. ``make signoff`` in a clean checkout of that commit gave the
figures of ``signoff-07``, which the README's table quotes. Later commits
change only documents, pictures, the views' manifest and the order of CI's
steps, none of them an input of synthesis, layout or sign-off. CI passed on
a clean clone of ``cd99017`` (20 steps, 24 minutes) and rebuilt the same
final DEF (sha256 ``5e17116c``).

Verdict
-------

SIGNOFF OPEN, with 25 checks passed and four open, each a row of
``signoff/pending`` whose reason starts with 'tool:'. No check of the design
failed.

=============  ================================================================
open row       reason and stand-in
=============  ================================================================
sdc            the whole run's constraint audit traces each of the 2,146 port
               bits on its own, twice, at 19 to 20 s a bit on an idle machine
               (``signoff-08``), so a session needs about 23 hours; the early
               run on the final DEF, in CI, passes sdc, constrained and
               exceptions with the bits of a bus traced together
constrained    decided in the same audit sessions; the same stand-in
exceptions     decided in the same audit sessions; the same stand-in
clocks         decided in the same audit sessions; ``make clock-report`` in CI
               (insertion 369.2 ps of 380, skew 50.1 ps of 60 over the flops
               and the 64 macro clock pins)
=============  ================================================================

Views delivered
---------------

``make views`` writes them into ``build/views`` from the final database, and
``make views-check`` checks them and stamps them in ``manifest.txt``. The
integration notes (``doc/integration.rst``) say how each was made and
checked.

===========================================  ==========================================
view                                         check
===========================================  ==========================================
GDS, merged with the kit's cells             one top cell, outline and pin labels as
                                             in the abstract
abstract LEF                                 every pin on its side and layer as in the
                                             DEF, M1 to M7 obstructed, M9 supply pins
netlist                                      equivalent to the synthesized netlist
                                             (``make equiv-routed``), which is
                                             equivalent to the RTL (``make equiv``)
Liberty, slow and fast (a session a corner)  no view kinder than the block's own timing
                                             by more than 1 ps at any of 8,336 checks a
                                             corner (at most 0.23 ps kinder)
SPEF, slow and fast                          read back onto the netlist
SDC of the func and shift modes              not checked
port clock latency table                     ``make port-latency``: core clock 170.9 to
                                             328.6 ps at SS, 106.9 to 201.5 ps at FF
===========================================  ==========================================

Checks not run or not complete
------------------------------

* The constraint audit of the whole run, as above.
* The rtl check rests 165 of 50,573 compare points on random simulation
  rather than a proof, and compares with ``scan_en`` low only.
* The routed netlist is proved equal to the RTL through the synthesized
  netlist, not directly.
* DRC ran on 54 of the die's 266 windows, and the macros are black boxes
  there.
* The gate-level runs are zero-delay; there is no capture or ATPG pattern
  set, and no simulation clocks a macro in scan shift.
* The SPEF of both corners holds the same parasitics, because the kit has
  one set of RC rules; the macros' timing and power rest on typical-only
  views and are estimates.
* The exported SDC files are not checked, and no top has instanced the
  views.
* One mutant survives (the fill encoder's check bit of group 5), and no
  bench run fails with a macro clock gate left open or its test enable tied
  low.
