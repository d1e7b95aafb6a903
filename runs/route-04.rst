Route 4: slews held under the sign-off limit
============================================

Route 4 repeats ``route-03`` with the flow of ``95eb288``, which sets a
maximum transition of 290 ps on the design wherever the flow reads its
constraints, 30 ps under the 320 ps of sign-off, after sign-off read a hold
buffer's output at 322 ps. Placement now also resizes the slow nets of the
long macro and drain paths, and the placed slack turns positive.

==============================  =========  =========  =========  ======  =====  ===========
stage                           WNS SS     TNS SS     hold FF    ovfl    DRC    cell area
                                (ps)       (ps)       (ps)                      (um2)
==============================  =========  =========  =========  ======  =====  ===========
place                           +2.5       0                                    15,425
cts, placement RC               -16.3      -24.4      +6.1
global route, before repair     -31.9                 -0.1       0
global route, after repair      +22.9      0          +8.1       0
routed and extracted            +46.9      0          +5.8       0       0      16,168
==============================  =========  =========  =========  ======  =====  ===========

Global routing used 25.3% of the resources and left no overflow; its
tightest spot reached 120% of what detailed routing can fill, and 3.6% of
the die was above 100%. The detailed router started from 9,724 violations
and ended with none.

``make clock-report cell-mix``::

    insertion delay: 340.5 ps at mshrs.entries[10].line[28]$_DFFE_PP_/CLK (limit 380 ps)
    skew: 44.2 ps (limit 60 ps)
    SLVT cells                         10725 (12.1%)          28%
    hold buffer area (um2)             301.5 (2.36%)     under 7%
    utilization with taps and macros          68.6%

The build from the committed flow repeats exactly: two builds, in
``build/layout`` and in a trial folder, gave the same final DEF.
