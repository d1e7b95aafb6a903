Route 3: ready inputs off the clock gates, scan_en tree
=======================================================

Route 3 is the first layout after the first whole sign-off run. It carries
the RTL change of ``2ff03d7`` and the flow of ``7d8b635``:

* Every skid slot of an output queue takes each push at its tail, and the
  output register's payload gate opens on a possible load, with the ready
  input selecting new or held data behind it. No AXI ready input reaches a
  clock-gate enable any more (``signoff-01`` missed setup by 58.9 ps from
  ``axi_wready`` to a W queue slot's gate).
* The flow reads the functional constraints with ``scan_en`` left free, so
  that repair gives it a buffer tree and the shift paths get hold repair. Its
  port now drives one buffer.
* Macro clock buffers and their nets have distinct names, and the final
  stage stops on any cell named like a net. A copy of the routed database
  with one net renamed after a cell was seen to fail there::

      cells named like a net: 1
      Error: finish.tcl, 53 0 unrouted nets, 0 antenna violations, 1 cells named like a net (_21157_)

==============================  =========  =========  =========  ======  =====  ===========
stage                           WNS SS     TNS SS     hold FF    ovfl    DRC    cell area
                                (ps)       (ps)       (ps)                      (um2)
==============================  =========  =========  =========  ======  =====  ===========
place                           -27.2      -339                                 15,404
cts, placement RC               +3.0       0          +6.3
global route, after repair      +30.7      0          +8.4       0
routed and extracted            +50.4      0          +7.6       0       0      16,255
==============================  =========  =========  =========  ======  =====  ===========

The placed misses are macro read paths and victim drain selects that run
the length of a group, which repair could not shorten before the tree.

``make clock-report cell-mix``: insertion delay 349.0 ps, skew 39.6 ps,
SLVT 16.6% of cells, hold buffers 2.36% of cell area, utilization 68.9%.

A sign-off run of slack and electrical only, stopped once the functional
mode had reported, read setup +54.2 ps at SS and hold +6.9 ps at FF, and one
slew over its limit::

    hold19540/Y                             0.320000    0.322048   -0.002048 (VIOLATED)

The hold buffer (``HB1xp67``) drives a 14 fF net. ``route-04`` holds slews
30 ps under the limit in the flow. This layout is the one of ``signoff-02``.
