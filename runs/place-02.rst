Placement 2 and 3: the fill-ready path
======================================

Placement 2 ran the flow at ``88c685a`` on the first netlist with the real
allocation stage. Placement 3 repeated it at ``0b42c37`` with a denser power
grid, and a repeat with the ring-clocked scan input (``48b0875``, flow at
``b6b3649``) gave the figures in the last column.

==========================  ===========  ===========  ===========
figure                      place 2      place 3      place 3b
==========================  ===========  ===========  ===========
core (um)                   368 x 62       368 x 62     368 x 62
cells                       79,476       79,239       79,069
SLVT share                  15.0%        17.5%        17.2%
WNS (ps)                    -15.7        -14.9        -26.4
TNS (ps)                    -185         -72.5        -417
failing endpoints           29           14           56
==========================  ===========  ===========  ===========

The core is 368.12 x 61.83 um (229 rows of 6,817 sites) in all three. Two
runs on the same inputs gave the same figures, so the differences come
from the grid and the constraints alone.

Cause
-----

Every failing endpoint started at the input ``slc_fill_ready``::

    -26.4  slc_fill_ready (port)  ->  allocation.stage_marked, allocation.stage_miss[*]
           about 20 stages: fill transfer -> replay marking and closed-hit outcome

The fill transfer (valid and ready at the port) decided the replay marking
and the outcome of the match stage in its own cycle, so a slice input with
541 ps inside the block ran through the whole match stage. The next paths
(write-slot compare, AR pick, fill error into the queue control) met with
under 15 ps.

Fix
---

The fill transfer is registered before the match stage sees it
(``5d02e8a``, ``cf389ff``): the MSHR still frees at the transfer edge, and in
the next cycle the registered entry and line mark the queued misses, release
the parked ones and send a miss of that line at the stage to the replay
register. The protocol model of the allocation pipeline was brought to this
timing and passes (``1089311``), with two new fault switches that show the
rule matters. The other paths were shortened in the RTL (``911b511``,
``b677529``, ``20c6757``, ``2df507d``). Result in ``place-04``.

Placement 3 also estimated the static drop with the flow's own analysis, at
75.7 mW with 1.2 mW for each macro, default switching activity and the
supplies fed at the M9 straps: 8.6 mV on VDD and 10.2 mV on VSS (1.4% and
1.6% of 0.63 V). This is an estimate, not the sign-off IR check, which uses
the workload's activity on the routed layout.

Not checked in these runs: hold, the shift mode and the clock tree.
