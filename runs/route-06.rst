Route 6: ring part of chain 0 ends off the synchronizer
=======================================================

Route 6 is the layout of ``signoff-04`` (flow of ``c02c914``, RTL
``2ff03d7``). The sign-off run on ``route-05`` (``signoff-03``) failed crossings within four
minutes, and was stopped:

.. code-block:: text

   fail reset/rst_n: ring_rst_n to ring_reset.meta_q: stage 1 of 2 (ring_reset.meta_q) must feed one flip-flop of its own clock and nothing else, and feeds ring_reset.sync_q, scan_lockup_ring

The ring flops of chain 0 are stitched by location, and on that layout the
last of them, whose output feeds the lockup latch directly, was the first
stage of the ring reset synchronizer. The stitcher already kept every chain
from ending on a first stage. It now treats the end of the ring flops' part
the same way, and that part ends on ``node.ring_out_valid``. The scan flop
inputs of the other chains sit behind the scan multiplexer, which sign-off
holds off in the functional mode, so a first stage in the middle of a chain
was not flagged.

==============================  =========  =========  =========  ======  =====  ===========
stage                           WNS SS     TNS SS     hold FF    ovfl    DRC    cell area
                                (ps)       (ps)       (ps)                      (um2)
==============================  =========  =========  =========  ======  =====  ===========
place                           -34.2      -35.5                                15,423
cts, placement RC               -21.3      -48.5      +6.1
global route, before repair     -75.7                 -5.1       0
global route, after repair      +21.3      0          +8.5       0
routed and extracted            +40.5      0          +6.1       0       0      16,304
==============================  =========  =========  =========  ======  =====  ===========

``make clock-report cell-mix``::

    insertion delay: 359.4 ps at mshrs.entries[8].slot[18]$_DFFE_PP_/CLK (limit 380 ps)
    skew: 49.1 ps (limit 60 ps)
    SLVT cells                         12570 (14.1%)          28%
    hold buffer area (um2)             317.0 (2.45%)     under 7%
    utilization with taps and macros          69.2%

The picture in ``doc/images/routed.png`` is this layout, drawn by
``make routed-picture``.
