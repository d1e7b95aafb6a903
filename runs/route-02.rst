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

``make final clock-report cell-mix`` on the final DEF gave::

    insertion delay: 348.0 ps at mshrs.entries[12].slot[19]$_DFFE_PP_/CLK (limit 380 ps)
    earliest: 303.3 ps at counters.gen_counter[10].count[29]$_DFFE_PP_/CLK
    skew: 44.7 ps (limit 60 ps)
    SLVT cells                         12542 (14.2%)          28%
    hold buffer area (um2)             303.0 (2.38%)     under 7%
    utilization with taps and macros          68.7%

The clock latency at each port's registers, for the slice owner's balancing,
is in ``build/layout/clock_report.rpt``; every clocked port lies between 303
and 336 ps at SS, for example::

    port                         side   registers earliest   latest
    axi_arready                  in        155    322.7    335.4
    axi_awready                  in       1617    310.4    331.4
    axi_rdata                    in        256    322.3    334.3

The routed slack is held to ``signoff/pending`` by ``make routed-slack``,
which was seen to fail both on a met slack with a pending row and on a
negative slack without one. The figures are the flow's, with both corners in
one session.
