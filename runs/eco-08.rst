ECO 8: release 1.1's corrected-error report with setup met
==========================================================

``eco-08`` is the ECO of release 1.1 made by ``make eco-final`` at
``a9a5639`` (stage script) and ``496afbb`` (hold options) from the routed
database of ``route-09`` before fill, with the same patch as ``eco-03``. It
meets setup after routing, adds 1,282 cells where ``eco-03`` added 2,879, and
reroutes 5,448 nets where ``eco-03`` rerouted 12,498. The stage took about
7 minutes to the final GDS with 4 threads (8 for routing).

Causes and fixes
----------------

``eco-03`` missed setup by 54.3 ps in the flow from the access address into
the answer register. The patch had hung 19 new pins on a released INVx1 of
the register decode (282 ps slew), and repair may not resize a released cell.
A released net that the patch gives five new pins or more now drives them
through a new buffer (BUFx6f, SLVT) placed at their centroid: 12 nets took
one. The patch's gates map mostly to RVT, and repair's own threshold swaps
stopped short with the worst paths in them. The stage now takes the patch's
785 gates to SLVT before repair, which keeps footprints and pins, so the
routes stand. That took the worst slack before repair from -462.1 to
-87.9 ps.

In a trial with those two fixes, setup repair took a delay cell (HB1, 98 ps)
as a buffer on a released path, which then missed by 3.5 ps. Delay cells are
now left out of setup repair and given back for hold repair.

Every trial up to then added 1,770 to 1,830 hold buffers for 64 to 151
endpoints. The ECO's 12 ps hold margin lay above the release's own worst
hold in the flow (+10.2 ps), and the repair also pads ends that meet the
margin, so released paths along the whole strip took buffers, which brought
cells added and nets rerouted to their limits (3,049 and 15,312 in the
stage's count). The margin is now 9 ps (the top's 6 ps and 2.9 ps between
the flow and sign-off, derived in the specification), and the repair pads
only the ends that miss it: 62 hold buffers.

.. code-block:: text

   new cells 950, taps 512, inverted taps 37, re-pointed pins 19, removed cells 279
   scan chain lengths 966 to 968
   clock pins of 150 new flops on leaves, the farthest 24.8 um from its leaf's sinks
   new pins moved to a nearer copy of their tapped net: 61
   released nets whose new pins took a buffer: 12
   released cells checked: 96656, moved 0, gone 0, removed by the patch 279
   new gates taken to SLVT: 785
   [INFO RSZ-0038] Inserted 81 buffers in 74 nets.
   [INFO RSZ-0040] Inserted 177 buffers.
   [INFO RSZ-0032] Inserted 62 hold buffers.
   after repair:
   slow corner: worst setup slack 0.6, worst hold slack 27.8
   fast corner: worst setup slack 226.0, worst hold slack 8.3
   nets rerouted: 5448, unrouted nets: 0, router violations: 0

=============================  ===============  ===============  ===============
figure                         route-09         eco-03           eco-08
=============================  ===============  ===============  ===============
standard cells                 92,981           95,581           93,984
cell area                      13,122.5 um2     13,346.2 um2     13,259.3 um2
utilization, taps and macros   70.0%            70.9%            70.6%
SLVT share                     13.8%            13.5%            14.6%
hold buffers, share of area    4.45%            5.18%            4.43%
scan chain lengths             958 to 959       966 to 968       966 to 968
setup, flow, SS                +39.1 ps         -54.3 ps         +0.6 ps
TNS, flow, SS                  0                -1,000.2 ps      0
hold, flow, FF                 +10.2 ps         +11.9 ps         +8.3 ps
clock insertion, SS            369.2 ps         372.4 ps         370.7 ps
clock skew                     50.1 ps          51.9 ps          50.6 ps
router violations              0                0                0
nets rerouted (stage count)    n/a              12,498           5,448
=============================  ===============  ===============  ===============

The cell counts, shares, insertion and skew come from
``scripts/cell_mix.tcl`` and ``scripts/clock_report.tcl`` on the final DEF.
The worst setup paths after routing now lie in released logic (the slice
inputs and the MSHR victim fields, 0 to +6 ps), and the patch's own paths
have slack in hand.

Trial layouts
-------------

Five layouts of uncommitted states of the stage came between ``eco-03`` and
``eco-08``, each from the same released database and patch. They are not
reproducible from the repository:

=========================================  ========  =========  ==========  ============
stage                                      setup     hold, FF   hold cells  nets rerouted
=========================================  ========  =========  ==========  ============
load buffers                               -26.0 ps  +13.0 ps   1,827       12,435
and a repair weighted towards timing       -0.5 ps   +12.9 ps   1,833       18,875
load buffers and SLVT gates                -3.5 ps   +13.1 ps   1,829       15,273
and no delay cells in setup repair         +5.6 ps   +12.9 ps   1,829       15,312
and a hold margin of 9 ps                  +3.9 ps   +11.3 ps   1,768       14,418
=========================================  ========  =========  ==========  ============

The second trial gave setup repair a weight that let it add 607 buffers; it
was dropped for the cells and nets it added.

Checks of eco-08
----------------

``make eco-checks`` on ``eco-08`` (13 minutes, beside the whole sign-off
run): the routed netlist is EQUIVALENT to the patched RTL's synthesis (765 s),
the scan flush passes (2,124 shift cycles, 18,520 bits checked, none wrong
or unknown), both four-state reset runs pass, and the ECO's early run on its
final DEF passes sdc (21 of 21), constrained (19 of 19) and exceptions.

Views of eco-08
---------------

``make eco-views LAYOUT_RUN=eco-08`` at ``3520ccb`` (in a copy of the build
folder of ``signoff-09``, whose layouts it found up to date) wrote the
hand-off views of release 1.1 from ``build/eco/layout/7_final.odb`` and
checked them. Every check passed:

.. code-block:: text

   compare liberty slow: pass        (8,336 checks, kinder than the block by more than 1.0 ps: 0)
   compare liberty fast: pass        (8,336 checks, 0)
   compare liberty shift_slow: pass  (8,332 checks, 0)
   compare liberty shift_fast: pass  (8,332 checks, 0)
   abstract check: pass              (failures: 0)
   manifest: build/eco/layout/7_final.odb, final.def sha256 3bf9cab9...

The kindest differences are +0.23 ps (functional SS), +0.12 ps (functional
FF), +0.65 ps (shift SS) and +0.66 ps (shift FF). The port latency table
gives the core clock 173.4 to 333.2 ps at SS and 109.1 to 204.9 ps at FF at
the port registers. The integration notes give the table of the views'
checks. A first run of ``make eco-views``, before ``3520ccb``, wrote views
of the release's database (C15 of the design review); they were discarded.
