Route 2: routed layout of RTL 1d788b6
=====================================

Route 2 repeats ``route-01`` from the floorplan on, with the flow at
``3aadf01`` and the netlist of RTL ``1d788b6`` (the victim protocol check
that leaves held failed victims out). It is the layout that CI builds at
``66fcd1d``.

==============================  =========  =========  =========  ======  =====  ===========
stage                           WNS SS     TNS SS     hold FF    ovfl    DRC    cell area
                                (ps)       (ps)       (ps)                      (um2)
==============================  =========  =========  =========  ======  =====  ===========
place                           +27.3      0                                    15,315
cts, placement RC               -4.8       -10.7      +6.4
global route, after repair      +8.0       0          +8.1       0
routed and extracted            +26.6      0          +5.8       0       0      16,109
==============================  =========  =========  =========  ======  =====  ===========

The detailed router started from 10,346 violations and reached 0 in nine
iterations (110 s on 8 threads). Global routing used at most 37.7% of M6 and
36.1% of M4, and left no overflow after its extra iterations::

    Total          4314240       1112846           25.79%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (269.0, 41.0) (271.3, 43.3) um: 121% of what detailed routing can fill

The routed slack is held to ``signoff/pending`` by ``make routed-slack``,
which was seen to fail both on a met slack with a pending row and on a
negative slack without one. The figures are the flow's, with both corners in
one session.
