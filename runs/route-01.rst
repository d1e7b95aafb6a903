Route 1: clock tree, routing and GDS
====================================

The first layout carried past placement used the netlist of RTL ``1484804``
(71,204 cells) and the flow at ``25cfcae``, through ``make final
routed-picture`` (7.5 minutes on 4 threads, 8 for routing). The figures are
the flow's own, with both corners loaded in one session and parasitics from
the platform's extraction rules. Sign-off timing on this layout is recorded
separately.

============================  ========  ========  ========  =====  =====  ===========  ============  ==========  =====
stage                         WNS SS    TNS SS    hold FF   ovfl   DRC    cell area    insertion /   hold bufs   SLVT
                              (ps)      (ps)      (ps)                    (um2)        skew SS (ps)
============================  ========  ========  ========  =====  =====  ===========  ============  ==========  =====
place                         +12.3     0                                 15,326       ideal         0           12.1%
cts, placement RC             -58.1     -777      +6.0                    15,940       345 / 39      1.5%        7.7%
global route, after repair    -40.4     -262      +8.3      0
routed and extracted          +3.0      0         +6.7      0      0      16,081       339 / 40      2.30%       11.4%
============================  ========  ========  ========  =====  =====  ===========  ============  ==========  =====

Cell area includes the 32 macros. The insertion delay, skew, SLVT share and
hold-buffer area come from ``scripts/clock_report.tcl`` and
``scripts/cell_mix.tcl`` on the final DEF::

    register and macro clock pins of clk: 15320 (64 macro pins)
    macro internal latency: zero, since the Liberty view of fakeregfile_32x46 has no clock tree path arc
    insertion delay: 338.6 ps (limit 380 ps)
    skew: 40.3 ps (limit 60 ps)
    SLVT cells 10040 of 87761 (11.4%), hold buffer area 292.4 um2 (2.30%), utilization 68.5%

Clock tree
----------

A trunk of 15 BUFx16f cells with a double-width, double-spacing rule runs from
``clk`` at mid-south to one tap per macro group. The tree builder makes the
leaf trees with the trunk held. Two findings changed the plan:

* Each macro clock pin loads 25 fF. Two of them on a flop leaf net made that
  leaf 100 to 500 ps late (insertion 435 ps and skew 135 ps in a trial), and
  the flops that feed the fill macros sit behind a clock gate, which would
  stop the macro clock. Each macro is instead clocked by a short buffer chain
  from its group's tap, sized until it lies within 13 ps of the median flop
  latency.
* With RVT leaf buffers the routed WNS was -60.7 ps and the skew 69 ps. LVT
  leaf buffers took 37 ps off the latency and gave +0.7 ps; repair at global
  route aiming 20 ps past zero gave the +3.0 ps above.

Open
----

The worst paths are the AXI ready inputs going straight to clock-gate enables
of the AW and W queue slots::

    +3.0  axi_wready  -> fabric.w_queue.slots[*].slot_gate (copy in group 7)/ENA
    +6.8  axi_wready  -> fabric.aw_queue.slots[*].slot_gate/ENA
    +27.1 fill macro read -> correction -> fill_port.queue data[144]

The tree reaches the gates 160 to 190 ps before their flops, and the enable
path loses that time. The RTL should take those ready inputs into a flop
before the gate enable, or load those slots without a clock gate. Hold at FF
(+6.7 ps) was taken with both corners in one session, which can differ from
sign-off's one-corner runs by a few picoseconds.
