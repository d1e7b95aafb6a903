Route 10 and route 11: the mended RTL laid out anew
===================================================

Release 1.1's RTL, with its ECO patches folded into ``rtl/``, ``tb/`` and
``tests/cases/``, had three defects: R beats taken for an MSHR whose AR had
not transferred, a counter cycle lost after an MSHR frees, and the ring
answer word reloaded after a core reset while the ring node could still
capture it (C18 to C20 in the design review). The mends change the MSHR
table, the AXI manager, the allocation stage and the core side of the ring
handshake, so the block was laid out again by the release flow from the
same outline, pins, grid and settings, rather than by a second ECO on
``eco-08``. ``route-10`` is RTL ``dccff6d`` with the flow of ``4dd7479``.

Two faults of the flow showed on the way, both mended before ``route-10``.

* The clock tree stage stopped with ODB-0372 in its first macro clock round.
  The new placement put macro clock pins up to 89.6 ps off the median
  register latency, and shortening a chain put the spine's hold flag back
  before the dropped buffer was destroyed. ``116caa2`` destroys it first.
  The released layouts never shortened a chain, and ``trial-01`` had run a
  copy of the stage with the two steps swapped.
* The first routed layout of the mended RTL ended scan chain 8 on
  ``registers.u_req_sync.meta_q``, the first stage of the request
  synchronizer, and a partial sign-off run (``--only`` with its own folder)
  failed the crossing check. The stitcher looked for the other clock's flop
  only at the driver of D, where the synchronizer's reset gate stands.
  ``4dd7479`` searches four gates back, and the check then passed 5 of 5.

.. code-block:: text

   Error: cts.tcl, 370 ODB-0372
   fail synchroniser/node.req: node.req to registers.u_req_sync.meta_q: stage 1 of 2
        (registers.u_req_sync.meta_q) must feed one flip-flop of its own clock and nothing
        else, and feeds registers.u_req_sync.sync_q, scan_out[8]

A first form of the ring mend, which fed the node's synchronized
acknowledge back to the core side, was laid out once and dropped before
sign-off, because the new white-box check still fired on it.

Synthesis gave 71,617 cells, 15,520 of them flops (release 1.1's RTL:
71,305 and 15,518).

================================  =========  =========
stage (flow's own timing)         WNS SS     hold FF
================================  =========  =========
place                             +33.4
cts, placement RC                 +7.9       +16.0
global route, after repair        +21.4      +16.0
routed and extracted              +32.1      +11.2
================================  =========  =========

Placement reached 66.3% utilization, and 71.1% after routing repair, with
a cell area of 16,688 um2 including the macros. Global routing ended with
no overflow after three extra iterations, and detailed routing with no
violations. After the tree the macro clock pins lie -8.2 to -5.0 ps from
the median register latency. The final DEF has sha256 ``b2dedf4c``.

``make clock-report`` then failed on ``route-10``: 377.7 ps of insertion
delay and 61.2 ps of skew against 60. The registers' clock pins lay at 321.5
to 377.7 ps (median 341.3 ps), and the 64 macro clock pins at 316.4 to
338.0 ps (median 323.6 ps), so the macros were the earliest pins. The macro
chains are balanced on placement wires to the median register latency
(316.3 ps there, with the macros 8.2 to 5.0 ps below it), and routing added
about 25 ps to the registers' median and about 15 ps to the macros'.

A whole sign-off run of ``route-10`` (clean checkout of ``4dd7479``,
``--record``) was stopped after 36 minutes once the skew was known, with
lock, size, placement, structure, grid, design, lvs, crossings, equiv,
macros, parasitics, electrical, slack, corners, power, rtl, routing,
coverage, ir and bench passed and the constraint audit, mutants, gatesim
and drc not ended; its figures were not recorded.

``route-11`` (flow of ``1559b15``) is ``route-10``'s routed database with a
scripted ECO stage, ``flow/eco.tcl``, on its extracted wires. It takes the
gate of every macro clock pin that arrives more than 57 ps before the latest
register from the LVT to the RVT ``ICGx4``, whose footprint and pins are the
same, so no wire changes. A first form of the stage changed every macro
pin earlier than the earliest register (19 gates): 56.2 ps of skew, but the
flow's hold at FF fell from +11.2 to +8.5 ps, below the 8.9 ps that the
top's 6 ps and the 2.9 ps between the flow and sign-off need, because a
later macro clock takes hold from the macro's inputs
(``victim_buffer.g_lane[11]``'s read address). Changing only the gates that
the skew needs (16) left +9.0 ps.

.. code-block:: text

   register clock pins: 321.5 to 377.7 ps
   macro clock gates taken to ICGx4_ASAP7_75t_R: 16
   macro clock pins from 320.7 ps, skew 57.0 ps
   worst slack max 32.1
   worst slack min 9.0

================================  ============  ============
figure                            ``route-10``  ``route-11``
================================  ============  ============
insertion delay at SS             377.7 ps      377.7 ps
skew, flops and macro pins        61.2 ps       57.0 ps
earliest clock pin                316.4 ps      320.7 ps
setup, flow, SS                   +32.1 ps      +32.1 ps
hold, flow, FF                    +11.2 ps      +9.0 ps
final DEF (sha256)                ``b2dedf4c``  ``097e9cad``
================================  ============  ============

On ``route-11`` the project's checks read: SLVT 12.0% of cells, hold buffers
4.13% of cell area (8,731 cells, 549.3 um2), utilization 66.1% placed and
70.8% routed, 16 scan chains of 970 flops, and the views and their checks
pass (``build/views/manifest.txt`` names ``route-11`` and ``1559b15``).
