Views 1: routed equivalence and hand-off views
==============================================

This record covers ``make equiv-routed`` and ``make views`` on the layout of
``route-04`` (flow ``95eb288``, RTL ``2ff03d7``, ``final.v`` sha256
``40d44a38``), copied into the targets' own build folders. Earlier layouts
that were tried on the way are named by the time that the flow wrote them.

Equivalence
-----------

The routed netlist is compared with ``scan_en`` held low, and ``scan_out`` is
taken off both sides, because the RTL ties it low and the chains drive it
after layout. Filler and tap cells have no Liberty view and are dropped by
the job (211,607 instances). Tie, buffer, hold, clock-tree and clock-gate
cells stay in and are compared as logic. The equivalence checker ran on 4
threads.

The first attempts compared the routed netlist with the RTL directly, in the
mode that proves the synthesized netlist. Each ended with exit code 2, no
answer, after the search could not pair thousands of registers with the RTL.

==========================================  ========  ==================  =======
attempt                                     layout    unpaired registers  time
==========================================  ========  ==================  =======
against the RTL                             12:49     6,426               892 s
against the RTL, synthesis stages as hints  12:49     6,472               988 s
as above, copied clock gates allowed        13:51     6,699               1,060 s
registers paired by name, copies allowed    12:49     494                 133 s
==========================================  ========  ==================  =======

The synthesized netlist of the same RTL passed the same job in 36 s, so the
cause lay in layout. The even bits of ``allocation.levels[0].slots[0].data``,
which had no partner, are clocked by
``allocation.levels[0].slots[0].slot_gate.u_icg_group5``, a copy of the clock
gate that the clock tree builds for one macro group, while the odd bits stay
on the original gate. The routed netlist holds 372 clock gates against 108 in
synthesis. Scan had been ruled out before, since every ``SE`` pin of the
15,330 scan flops and 372 clock gates reaches ``scan_en`` through buffers and
an even number of inverters.

The proof now runs in two steps. The synthesis check proves the synthesized
netlist equal to the RTL, and the new job proves the routed netlist equal to
that synthesized netlist, with registers free and copied clock gates allowed.
The target first checks that the checksum of the synthesized netlist is the
one that the floorplan stage recorded, so the chain cannot join two different
netlists.

====================================  ========  ==============  =======
step                                  layout    verdict         time
====================================  ========  ==============  =======
RTL against synthesized netlist       12:49     equivalent      36 s
synthesized against routed netlist    12:49     equivalent      377 s
synthesized against routed netlist    13:51     equivalent      354 s
RTL against synthesized netlist       route-04  equivalent      29 s
synthesized against routed netlist    route-04  equivalent      414 s
====================================  ========  ==============  =======

On ``route-04`` the second step used 1.3 GB at most, and the whole target,
with synthesis rerun in its own folder, took 8 minutes. Its pass rests on
``scan_en`` held low and leaves glitches on clocks and resets unchecked.

Two altered copies of the ``route-04`` netlist, each with one cell changed,
were run through the same target. Both failed, the first without an answer
and the second with a difference at ``axi_arvalid`` and an input sequence of
8 cycles that shows it.

==========================================================  =========  ======
change                                                      exit code  time
==========================================================  =========  ======
``_23510_``, an AND2x2 in the interference counters, OR2x2  2          158 s
``output13511``, the buffer of ``axi_arvalid``, INVx2       1          103 s
==========================================================  =========  ======

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final database.
The abstract, the netlist without filler and tap cells, and the constraints
of both modes (as the router writes them, with the port delays resolved to a
reference register) come from one session. The timing view and parasitics of
each corner come from a session that loads that corner's libraries alone,
with ``constraints/views.sdc``, which leaves out drive, load, port delays,
uncertainty and the common derate. The GDS is a link to the final GDS.

=============================  ============  ========================================
view                           size          check
=============================  ============  ========================================
``rottnest_mshr.lef``          350 kB        2,146 signal pins
``rottnest_mshr.v``            14.6 MB       2,146 ports, linked by the open tool
``rottnest_mshr.func.sdc``     1.0 MB        written by the router
``rottnest_mshr.shift.sdc``    1.0 MB        written by the router
``rottnest_mshr.slow.lib``     5.7 MB        2,146 pins, read by the open tool
``rottnest_mshr.fast.lib``     5.8 MB        2,146 pins, read by the open tool
``rottnest_mshr.slow.spef``    115 MB        every loaded net annotated
``rottnest_mshr.fast.spef``    115 MB        every loaded net annotated
``rottnest_mshr.gds``          138 MB        one top cell, ``rottnest_mshr``
=============================  ============  ========================================

The database has 2,146 signal ports, and each view has as many. The 160
drivers without parasitics are the unused read data outputs of the macros (7
on each fill macro, 3 on each victim macro), whose nets have no load. The
timing views hold 1,000 setup and 998 hold checks (the two reset inputs have
no hold check) and 2,170 clock-to-output arcs.

The check instances the abstract with both timing views, clocks it at the
port and reads the arrival at every output. 1,085 outputs are timed at both
corners and the other 58 are constant. The fast arrival is below the slow one
at every output, by a factor of 0.50 to 0.59. Some outputs, without load:

==========================  ===========  ===========  ===========  ===========
output                      SS early     SS late      FF early     FF late
                            (ps)         (ps)         (ps)         (ps)
==========================  ===========  ===========  ===========  ===========
``slc_miss_ready[0]``       461.5        487.1        254.2        267.1
``slc_fill_valid``          411.6        437.8        233.5        246.2
``slc_fill_data[0]``        387.2        417.1        219.7        231.8
``axi_arvalid``             374.7        396.4        220.1        231.6
``axi_wvalid``              371.3        392.8        219.3        231.3
``ring_out_valid``          164.0        175.9        84.5         89.2
``scan_out[0]``             412.7        438.5        227.2        238.7
==========================  ===========  ===========  ===========  ===========

The latest output at SS is ``slc_fill_target_offset[17]`` at 634.6 ps. These
times count from the clock port and include the clock tree.

Both checks were seen to fail. On the 12:49 layout the parasitics check
stopped, because 127 macro clock buffers there carried the names of nets, and
the reader took the nodes of each such net for pins of the buffer::

    pins without parasitics: 246, drivers of nets without loads: 160
    Error: views.tcl, 107 parasitics miss 246 pins ({fill_buffer.g_lane\[0\].u_fill_lane.u_macro_clock/Y} ...

That was mended in the flow at ``7d8b635``. A slow view renamed as the fast
one, which is what a fast view written with both corners loaded was reported
to look like, failed the clock-to-output check at all 1,085 outputs. A fast
view written here with both corners loaded did not show that fault with this
version of the router, so the views are still written one corner a session.
The whole target took about 2 minutes on 4 threads.

Not checked
-----------

- The kit's extraction rules hold one model, so both SPEF files carry the
  same parasitics. They differ only in 1,029 of 4.2 million lines of coupling,
  from separate extraction runs.
- The macros have a typical view only, so every view that includes them is
  an estimate at both corners.
- The timing views were not compared with flat timing of the routed block,
  and no instancing level has used them yet.
- The abstract and the GDS were not run through DRC or LVS, and the GDS check
  reads only its top cell.
- The routed netlist is proved equal to the RTL only through the synthesized
  netlist, in two steps. The direct proof stays without an answer.
- The altered gate in the interference counters was caught only as a failure
  to pair registers, not by a difference that the checker could show.
