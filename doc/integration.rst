Rottnest-MSHR integration notes
===============================

Rottnest-MSHR (``rottnest_mshr``) is delivered as a hard block, one for each
of the four L2 slices. Each instance lies between its slice's data array to
the north and the slice's mesh stop to the south. These notes give what the
slice owner needs to place, connect, power and time it. The behaviour at the
ports is specified in *Rottnest-MSHR interface*, and the design of the block
in *Rottnest-MSHR specification*.

The figures come from the layout ``route-09``, which the flow of
``ff88173`` made from the RTL of ``19c053f``, and from the hand-off views
written from it, unless a table names another run. ``route-09`` is the
layout of release 1.0. Release 1.1 is a functional ECO of it, ``eco-08``,
whose figures are given in Release 1.1 below.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - die (abstract ``SIZE``)
     - 376.92 x 65.07 um, 24,526.2 um2
   * - core, inset 1.08 um from the die edges
     - 374.76 x 62.91 um (233 rows of 6,940 sites)
   * - origin
     - south-west corner of the die at (0, 0)
   * - abstract class
     - ``BLOCK``
   * - orientation
     - R0 only

The block is placed unrotated, with its long edges to the north and south.
The north pins follow the bank order of the data array and the south pins
follow the north pins lane by lane, so a mirrored or rotated instance meets
neither the banks nor the AXI lanes of the mesh stop.

Pins
----

Each signal pin is a rectangle 0.024 um wide that reaches 0.5 um into the
block from its edge. Pins stand 0.144 um apart (three routing tracks), and
each bus runs in ascending bit order from west to east, or from south to
north on the west edge. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - edge
     - layer
     - pins
     - ports
   * - north
     - M5
     - 1,349
     - the ``slc_*`` ports
   * - south
     - M5
     - 728
     - the ``axi_*`` ports, ``clk`` and ``rst_n``
   * - west
     - M4
     - 69
     - ``ring_*`` and scan ports
   * - M9 straps
     - M9
     - 2 nets
     - ``VDD`` and ``VSS`` (see `Power grid`_)

Line data is carried in eight lane groups, each a column under one bank pair
of the data array. Group ``k`` carries lanes ``k`` and ``k+8`` of
``slc_fill_data``, ``slc_victim_data`` and ``slc_victim_mask`` on the north
edge, lane ``k`` in its west half and lane ``k+8`` in its east half. The north
lanes therefore run 0, 8, 1, 9 and so on to 7, 15 from west to east, the bank
order of the data array. Within a lane the fill and victim data bits
alternate, and the mask bit of each byte follows the 16 pins of that byte.
Below each group, on the south edge, lie the pins of AXI beat lane ``k``
(``axi_rdata``, ``axi_wdata`` and ``axi_wstrb`` in the same pattern), which
carries lane ``k`` in the first beat and lane ``k+8`` in the second.

.. list-table:: Lane groups (pin centres, um from the west edge)
   :header-rows: 1
   :widths: 12 16 36 36

   * - group
     - lanes
     - north, 136 pins
     - south, 68 pins
   * - 0
     - 0, 8
     - 11.48 to 30.92
     - 16.38 to 26.03
   * - 1
     - 1, 9
     - 51.66 to 71.10
     - 56.56 to 66.20
   * - 2
     - 2, 10
     - 91.84 to 111.28
     - 96.73 to 106.38
   * - 3
     - 3, 11
     - 132.01 to 151.45
     - 136.91 to 146.56
   * - 4
     - 4, 12
     - 225.47 to 244.91
     - 230.36 to 240.01
   * - 5
     - 5, 13
     - 265.64 to 285.08
     - 270.54 to 280.19
   * - 6
     - 6, 14
     - 305.82 to 325.26
     - 310.72 to 320.36
   * - 7
     - 7, 15
     - 346.00 to 365.44
     - 350.89 to 360.54

The control pins lie at the middle of the long edges, between groups 3 and
4, and the ring and scan pins at the west end.

.. list-table:: Control, clock, ring and scan pins (pin centres, um)
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - ports, in order
     - span
   * - north
     - ``slc_fill_*`` other than data (with ``slc_fill_ready``),
       ``slc_miss_*``, ``slc_victim_*`` other than data and mask
     - x = 169.74 to 207.18
   * - south
     - ``axi_ar*``, ``axi_r*`` other than data
     - x = 175.50 to 188.32
   * - south
     - ``clk``, ``rst_n``
     - x = 188.46 (the die's centre line), 188.60
   * - south
     - ``axi_aw*``, ``axi_w*`` other than data and strobe, ``axi_b*``
     - x = 188.75 to 201.85
   * - west
     - ``scan_in``, ``scan_en``, ``ring_clk``, ``ring_in_data``,
       ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``,
       ``ring_rst_n``, ``scan_out``, from south to north
     - y = 27.66 to 37.45

The exact shapes are those of the abstract, which ``make views-check`` holds
to the final DEF and GDS.

Layers and keep-outs
--------------------

The block routes its signals on M2 to M7 (clocks on M4 to M7) and uses M1,
M2 and M5 to M9 for its power grid. The abstract obstructs M1 to M9, and the
threshold-voltage implant layers, over the whole outline. No routing layer
over the block is left to the top. Top-level signal wires end at the pins on
the block's edges, on the pin's layer, and the top's supply meets the M9
pins. Note that the obstructions also cover the pin shapes, as the abstract
writer draws them.

Power grid
----------

``VDD`` and ``VSS`` are vertical M9 straps, 1.6 um wide, that run from
y = 1.071 um to y = 63.999 um, 28 of each net. The top must connect to every
strap of both nets. Inside the block the M9 straps feed horizontal M8 straps
every 6.75 um, which reach the M7, M6 and M5 straps over the cells and the
M5 straps over each macro, down to the M1 and M2 rails.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - straps of each net
     - 28
   * - pitch of each net
     - 13.5 um
   * - first ``VSS`` strap
     - x = 5.28 to 6.88 um
   * - first ``VDD`` strap
     - x = 7.88 to 9.48 um
   * - last ``VSS`` strap
     - x = 369.78 to 371.38 um
   * - last ``VDD`` strap
     - x = 372.38 to 373.98 um

Power and static drop
---------------------

The static drop limit is 2.5% of 0.63 V (15.75 mV) on each rail at SS, for
the block and the top's grid down to the block's M9 pins together, because
their drops add. The block takes 0.77% of it, measured from ideal supplies
on its M9 pins, which leaves 1.73% (10.9 mV) on each rail for the top. The macros have no power model. Sign-off counts each
macro at the clock power of its Liberty view at the workload's activity plus
the requirements' 1.2 mW, and draws a macro's current at its centre. The
workload is the testbench's sustained run, one fill and one writeback every
two cycles.

.. list-table:: Power and static drop at SS in sign-off
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - layout and run
     - power at the workload
     - of it in the macros
     - drop on ``VDD``
     - drop on ``VSS``
   * - ``route-09``, ``signoff-07``
     - 146.2 mW
     - 125.5 mW
     - 0.77% (4.86 mV)
     - 0.76% (4.79 mV)

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - clock
     - period
     - pin
     - use
   * - ``clk``
     - 901 ps
     - south, M5, x = 188.46 um, 4.01 fF at SS
     - core domain and both clocks of the macros
   * - ``ring_clk``
     - 5 ns
     - west, M4, y = 30.11 um, 3.03 fF at SS
     - register ring node at the west end
   * - both, scan shift
     - 10 ns
     - as above
     - mode ``shift``

``ring_clk`` is asynchronous to ``clk``. The only crossings are inside the
block and pass two-flop synchronizers, so the top must not time any path
between the two clocks. In scan shift the tester drives both clocks at
100 MHz, and the lockup latch of chain 0 lets either clock lead.

The timing views carry the clock latency inside the block as clock tree arcs
of each clock pin. At an ideal edge the core clock reaches the first and last
register 264.0 and 328.1 ps after the pin at SS, and 154.3 and 200.9 ps at
FF. The ring clock takes 41.5 to 48.2 ps at SS and 26.3 to 30.3 ps at FF. A
40 ps edge at the pin adds about 11 ps at SS and 7 ps at FF.

Macro clock gates
~~~~~~~~~~~~~~~~~

The read clock and the write clock of each of the 32 macros pass a clock
gate of their own inside the block, 64 ICGx4 cells on buffer chains from the
clock trunk. A gate is enabled by its macro's read or write enable, so a
macro is clocked only in a cycle that reads or writes it. The enables come
from registers of the block and no input port reaches them, so the gates add
no port, timing arc or protocol rule.

In scan shift ``scan_en`` opens all 64 gates through their test enable. The
macros are then clocked on every shift edge while their read and write
enables come from shifting flops, so the buffer contents are not kept across
a scan test. No scan chain passes a macro.

Port timing
-----------

The requirements give each interface an external delay, which the block's
constraints count from the mean clock arrival at the block's port
registers. The top therefore clocks its port registers for the block at the
latency of the table below, and the remainder of the period is the block's.

.. list-table:: External budgets
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - outside the block
     - period
   * - ``slc_*``
     - 360 ps
     - 901 ps
   * - ``axi_*``
     - 450 ps
     - 901 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 2.5 ns
     - 5 ns
   * - ``scan_en``, ``scan_in[15:1]``, ``scan_out``
     - 270 ps (30%)
     - 901 ps
   * - ``scan_in[0]``
     - 1.5 ns (30%)
     - 5 ns
   * - ``rst_n``, ``ring_rst_n``
     - bounded to 901 ps inside, no hold check
     -

Clock latency at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the clock arrival at the registers behind each port, from an
ideal edge at the block's clock pin, with 5% variation early and late and
the extracted wires of ``route-09``. For an input it counts all registers
and clock-gate enables that check the input, and for an output the register
that launches it. The ready and valid inputs that have rows of their own
also drive clock-gate enables, whose gates are clocked ahead of the flops,
and that gives their earlier early figure. No port reaches the enable of a
macro clock gate.
``make port-latency LAYOUT_RUN=route-09`` on the final layout writes the
table of every port bit to ``build/integration/port_latency.route-09.rpt``.

.. list-table:: Clock arrival at the port registers, ``route-09`` (ps)
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - ports
     - clock
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``slc_*`` outputs
     - ``clk``
     - 257.5
     - 328.6
     - 153.9
     - 201.4
   * - ``slc_*`` inputs other than below
     - ``clk``
     - 257.3
     - 328.2
     - 152.8
     - 200.5
   * - ``slc_fill_ready``
     - ``clk``
     - 212.5
     - 328.6
     - 133.6
     - 201.4
   * - ``slc_miss_valid``, ``slc_miss_level``
     - ``clk``
     - 189.4
     - 327.2
     - 122.4
     - 201.5
   * - ``slc_victim_valid``, ``slc_victim_level``
     - ``clk``
     - 170.9
     - 323.4
     - 106.9
     - 200.0
   * - ``axi_*`` outputs
     - ``clk``
     - 256.1
     - 324.0
     - 152.1
     - 201.5
   * - ``axi_*`` inputs other than below
     - ``clk``
     - 258.1
     - 324.2
     - 152.8
     - 201.1
   * - ``axi_awready``, ``axi_wready``
     - ``clk``
     - 197.4
     - 324.0
     - 120.4
     - 201.5
   * - ``axi_rvalid``
     - ``clk``
     - 188.4
     - 322.8
     - 120.5
     - 200.6
   * - ``rst_n``
     - ``clk``
     - 276.1
     - 323.4
     - 172.9
     - 201.2
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
     - ``ring_clk``
     - 41.7
     - 50.6
     - 26.4
     - 31.8
   * - ``scan_in[0]``
     - ``ring_clk``
     - 42.2
     - 50.5
     - 26.9
     - 31.8
   * - ``scan_in[15:1]``, ``scan_out``
     - ``clk``
     - 256.0
     - 308.1
     - 153.2
     - 185.1
   * - ``scan_en``, all flops and clock gates
     - both
     - 41.7
     - 344.5
     - 26.4
     - 211.0

The constant outputs (``axi_arlock``, ``axi_arburst``, ``axi_arcache``,
``axi_arlen``, ``axi_arprot``, ``axi_arsize``, the same ``axi_aw*`` ports,
``axi_araddr[5:0]``, ``axi_awaddr[5:0]`` and the upper two bits of each
``axi_*qos``) are driven by tie cells and have no register.

Requirements at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

The timing views give each input a setup and a hold requirement and each
output a clock-to-output delay, all counted from an ideal edge at the
block's clock pin. The table holds the worst of each interface at a 20 ps
input transition and a 5 fF load, from the block's own timing of
``route-09`` without variation, which the views match (see `Hand-off
views`_). Because the clock reaches the port registers about 300 ps after
the pin at SS, the hold requirements are large and the setup requirements
small or negative. A top that clocks its port registers at about the
latency of the table above sees them as ordinary margins again.

.. list-table:: Inputs (ps, worst of the interface)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``slc_*``
     - 97.8
     - 202.9
     - 40.9
     - 133.8
   * - ``axi_*``
     - -0.1
     - 197.4
     - -7.0
     - 131.8
   * - ``ring_in_*`` (to ``ring_clk``)
     - 414.9
     - -12.2
     - 193.6
     - -0.6
   * - ``scan_in[0]`` (to ``ring_clk``)
     - 53.2
     - -19.0
     - 20.1
     - 0.7
   * - ``scan_in[15:1]``
     - -101.0
     - 178.9
     - -83.4
     - 119.8
   * - ``rst_n`` (recovery)
     - -238.3
     - none
     - -154.0
     - none
   * - ``ring_rst_n`` (recovery, to ``ring_clk``)
     - 15.0
     - none
     - 2.3
     - none

.. list-table:: Outputs (ps, worst of the interface)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ports
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``slc_*``
     - 425.3
     - 674.6
     - 241.0
     - 360.4
   * - ``axi_*``
     - 412.4
     - 574.9
     - 238.4
     - 313.8
   * - ``ring_out_*`` (from ``ring_clk``)
     - 185.5
     - 217.9
     - 97.4
     - 109.4
   * - ``scan_out``
     - 440.4
     - 580.1
     - 242.9
     - 308.5

Resets
------

Both resets are active low and asynchronous at the pin. Each passes a reset
synchronizer of three stages in its domain, so its timing at the pin is
only bounded (901 ps from the pin to the synchronizer) and has no hold
relation to either clock. The full rules are in *Rottnest-MSHR interface*
(Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset
     - clears
     - length
     - first transfer
   * - ``rst_n`` alone
     - the core domain: all entries, queues, counters and core registers
       (``STATUS.core_reset_seen`` is set)
     - low for at least 4 rising edges of a running ``clk``
     - in the cycle that starts at the 4th ``clk`` edge after release
   * - ``ring_rst_n`` alone
     - the ring node and its half of the register handshake
     - low for at least 4 rising edges of a running ``ring_clk``
     - a ring frame from the 4th ``ring_clk`` edge after release

The slice and the AXI fabric must be reset together with ``rst_n``, because
outstanding AXI transactions cannot survive a reset of one side. The ring
keeps running through a core reset and answers core register accesses with
status 1 until it sees the core domain released. Both resets are held
inactive while the scan chains shift.

Register ring
-------------

The ring ports are on the west edge and run on ``ring_clk``. The four
instances in the SoC form one ring, ``ring_out_valid`` and
``ring_out_data`` of each instance driving ``ring_in_valid`` and
``ring_in_data`` of the next, with the ring controller closing the loop. A
request reaches instance ``h`` along the ring with hop count ``h``, so the
instances need no strap pins. Each node delays the ring by one ``ring_clk``
cycle, and the ring ports are registered at the pin with 2.5 ns of the 5 ns
period outside the block.

Scan
----

The block holds 16 scan chains of the 15,330 flops, balanced by length and
stitched by location. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. In shift mode ``scan_en`` is high, both clocks run at
100 MHz and both resets are held inactive. ``scan_en`` is also the test
enable of the clock gates, which are all open while the chains shift. In
functional mode ``scan_en`` must be held low.

.. list-table:: Chains of ``route-09``
   :header-rows: 1
   :widths: 20 16 64

   * - chains
     - flops
     - content
   * - 0
     - 958
     - 74 ``ring_clk`` flops, the lockup latch ``scan_lockup_ring``
       (DLLx1), then 884 ``clk`` flops
   * - 1 to 6, 8 to 14
     - 958
     - ``clk`` flops
   * - 7, 15
     - 959
     - ``clk`` flops

Chains 7 and 15 of ``route-09`` invert the data between ``scan_in`` and
``scan_out``, and the others do not. The scan flops have only an inverted
output and the shift paths contain inverters, so the inversion of each chain
can change from layout to layout. The chain trace of ``make scan-flush``
reports it for each routed netlist. The flush of the ``route-09`` netlist
shifted 18,670 bits through the 16 chains in 2,124 cycles with no wrong or
unknown bit.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final
database, with ``flow/views.tcl`` (unchanged since ``25960d9``) and
``constraints/views.sdc`` (unchanged since ``4760e27``). The views listed
here were written from the final database of ``route-09`` (sha256
``1243981e``), which the flow of ``ff88173`` made from the synthesized
netlist of the RTL of ``19c053f``.
``make views-check`` compares them with the layout and with the block's own
timing, and both of its checks were seen to fail on an altered copy of a
view. It also writes ``build/views/manifest.txt``, which stamps the views
with the layout run, the commit and the checksums of the database, the
final DEF and each view.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - view (sha256)
     - made from
     - checked by
   * - ``rottnest_mshr.gds``
     - a link to the final GDS of ``route-09`` (``f7896c34``)
     - one top cell, whose outline is the die, and each pin a labelled pin
       shape on its layer, as in the abstract
   * - ``rottnest_mshr.lef`` (``abbcc5cc``)
     - the abstract writer of the router, with obstructions on all layers
       that the block uses
     - 2,146 signal pins and 2 supply pins, each on the side and layer and
       with the shape of the final DEF, obstructions over the whole outline
       on M1 to M7, 28 straps of each supply net on M9, size equal to
       the die
   * - ``rottnest_mshr.v`` (``9b4f41b7``)
     - the final netlist without filler and tap cells
     - 2,146 ports, linked by the open timer, all loaded nets annotated by
       the parasitics
   * - ``rottnest_mshr.slow.lib`` (``243bf116``), ``rottnest_mshr.fast.lib``
       (``04f34a7f``)
     - one session a corner, with that corner's libraries alone,
       ``constraints/views.sdc`` and the corner's parasitics
     - all pins against the block's own timing on the same netlist and
       parasitics (below), and the fast clock-to-output below the slow one
       at all timed outputs
   * - ``rottnest_mshr.slow.spef`` (``37d93dd2``), ``rottnest_mshr.fast.spef``
       (``426e8579``)
     - extraction of the final database with the kit's rules, one session a
       corner
     - read back onto the netlist
   * - ``rottnest_mshr.func.sdc``, ``rottnest_mshr.shift.sdc``
     - the block's constraints of each mode as the router writes them, with
       the port delays resolved to a reference register
     - not checked

``constraints/views.sdc`` holds the clocks, ``scan_en`` held low and the
extra 5% derate of the macros' typical view. It leaves out drive, load, port
delays, clock uncertainty and the common variation, which the instancing
level applies, and it has no ``set_driving_cell``, whose delay the view
writer would add to all arcs.

Using the timing views
~~~~~~~~~~~~~~~~~~~~~~

The timing views must be used with propagated clocks. With an ideal clock
the timer takes the block's clock tree arcs off all arcs, so the block's
latency disappears from its ports. Each output has two clock-to-output arcs,
the early one marked with ``sdf_cond : "1'b1"``, and a timer takes the
smaller for hold and the larger for setup. An output pin's capacitance is
the block's wire to the pin (up to 5.9 fF), and the delay tables start
at that load, so the top adds only its wire and loads. The functional views
hold ``scan_en`` low and the shift views hold it high, so it has no arc in
either.

Shift-mode timing views
~~~~~~~~~~~~~~~~~~~~~~~

``make views-shift`` writes a Liberty view of the scan shift mode at each
corner, ``rottnest_mshr.shift_slow.lib`` (library
``rottnest_mshr_shift_slow``) and ``rottnest_mshr.shift_fast.lib``
(``rottnest_mshr_shift_fast``). Each is written by
``scripts/views_shift.tcl`` in a session of its own, from the final
database and the SPEF of the functional view of the same corner, because
the parasitics do not depend on the mode. ``constraints/views_shift.sdc``
sets both clocks to 10 ns, holds ``scan_en`` and both resets high and keeps
the macros' extra 5% derate. Like ``constraints/views.sdc`` it leaves out
drive, load, port delays, clock uncertainty and the common variation, and
it has no ``set_driving_cell``.

A top uses the shift views in its shift-mode analysis in place of the
functional views, with propagated clocks. The cell is ``rottnest_mshr`` in
both, so a session loads the views of one mode only. ``rst_n`` and
``ring_rst_n`` have no arc in the shift views, and the top must hold them
inactive while the chains shift. The other ports keep the arcs of the
functional views, within 0.8 ps, because every clock gate is open in shift
and the scan flops check their data input in either mode.

OpenSTA passes no rising edge through a clock gate whose test enable is held
high, and in shift mode it left 12,542 of the 15,362 register clock pins
unclocked. The layout tool passes that edge, so it writes the views and
times the block for the comparison below, and OpenSTA reads the views back.
Both steps stop if any register clock pin lacks either clock edge. In
functional mode the layout tool's timing of the block was never more than
0.28 ps kinder than OpenSTA's and was harsher at up to 37 ports by up to
20.9 ps, which is also where the functional views are pessimistic.

Liberty against the block
~~~~~~~~~~~~~~~~~~~~~~~~~

Each view was instanced alone and clocked at its pins, and each port was
timed at zero external delay from its clock, bare (0 ps transition, no
load) and loaded (20 ps, 5 fF). The block's netlist and parasitics were
timed the same way with ``constraints/views.sdc``, one corner and load a
session. 8,336 checks were compared at each corner. A view may be kinder
than the block (a larger slack) by at most 1 ps, the size of the table
interpolation, and no view was kinder by more than 0.23 ps. The views are
pessimistic at some inputs by up to 21 ps.

.. list-table:: Largest difference, view slack minus block slack (ps)
   :header-rows: 1
   :widths: 16 28 14 14 14 14

   * - ports
     - check
     - SS largest
     - SS kindest
     - FF largest
     - FF kindest
   * - ``slc_*``
     - setup at input
     - -13.29
     - +0.18
     - -7.22
     - +0.05
   * - ``slc_*``
     - hold at input
     - -20.87
     - +0.05
     - -10.67
     - +0.09
   * - ``slc_*``
     - clock to output
     - -1.24
     - +0.23
     - -0.63
     - +0.09
   * - ``axi_*``
     - setup at input
     - -2.77
     - +0.15
     - -2.63
     - +0.08
   * - ``axi_*``
     - hold at input
     - -5.24
     - +0.04
     - -0.67
     - +0.02
   * - ``axi_*``
     - clock to output
     - -1.12
     - +0.19
     - -0.64
     - +0.11
   * - ``ring_*``
     - setup and hold at input
     - -15.89
     - +0.03
     - -7.62
     - +0.01
   * - ``ring_*``
     - clock to output
     - -0.20
     - -0.03
     - -0.12
     - 0.00
   * - ``scan_*``
     - setup and hold at input
     - +0.16
     - +0.16
     - +0.04
     - +0.04
   * - ``scan_*``
     - clock to output
     - -1.09
     - +0.11
     - -0.49
     - +0.02
   * - ``rst_n``
     - recovery at input
     - +0.16
     - +0.16
     - +0.05
     - +0.05

A copy of the slow view with the late clock-to-output arc of
``axi_arvalid`` made 20 ps faster failed at 19.20 ps (bare) and 19.59 ps
(loaded). A copy of the abstract with ``slc_fill_valid`` moved to M6,
``axi_rdata[3]`` moved one track east and the M3 obstruction cut to half the
outline failed with 7 findings.

The shift views are compared with the block's own timing in shift mode by
``make views-shift-check``, under the rules of the functional comparison.
The figures below come from ``make views-shift views-shift-check`` on the
final database of ``route-09``.

.. list-table:: Shift views against the block (view slack minus block slack, ps)
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - corner
     - checks
     - kinder than 1 ps
     - kindest
     - most pessimistic
   * - SS
     - 8,332
     - 0
     - +0.66 (``slc_miss_addr[9]`` setup)
     - -1.01 (``slc_fill_target_kind[7]`` late)
   * - FF
     - 8,332
     - 0
     - +0.67 (``slc_miss_addr[9]`` setup)
     - -0.57 (``slc_fill_target_tag[13]`` late)

The 8,332 checks are the functional 8,336 without the four checks of the
resets. A copy of the slow shift view with the late clock-to-output arc of
``scan_out[4]`` made 20 ps faster failed at 19.05 ps (bare) and 19.89 ps
(loaded). A shift view written from ``constraints/views.sdc`` passed,
because it differs only in the recovery arcs of the two resets and by up to
0.79 ps in the clock tree arcs, so the comparison does not tell the two
modes apart.

Release 1.1
-----------

Release 1.1 adds the corrected-error report: the registers ``CORR_FILL``
(0x18), ``CORR_VICTIM`` (0x19) and ``CORR_FIRST`` (0x1A), and revision 2 in
``ID`` (*Rottnest-MSHR interface*, Registers and Corrected errors). The
registers belong to the core domain and are read through the existing
core-register handshake of the ring, so a ring master reaches them like the
other core registers. The ports, pins, pin order, outline, grid and the
place of every released cell are those of release 1.0, so a top that has
placed release 1.0 keeps its floorplan, its pin routes and its supply
connections.

Release 1.1 is commit ``72a6ec3`` (tag ``release-1.1``, record
``runs/release-1.1.rst``). Its whole sign-off run ``signoff-11``, on a clean
checkout of ``9d9c004`` with ``--record``, gave SIGNOFF PASS: every check
passed, the constraint audit among them, and the record check wrote its
figures rather than comparing them, as such a run does; ``72a6ec3`` adds
the four rows that it wrote.

Release 1.1 is built by a functional ECO on the routed database of
``route-09`` (*Rottnest-MSHR specification*, Release 1.1 as an ECO). Its
layout is ``eco-08`` (run record ``runs/eco-08.rst``, picture
``doc/images/eco.png``), and the figures of this section come from it and
from the views written from its final database, unless a line names a
sign-off run.

.. list-table:: What the ECO changed in the layout
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.0 (``route-09``)
     - release 1.1 (``eco-08``)
   * - standard cells, without fillers and taps
     - 92,981
     - 93,984
   * - cell area
     - 13,122.5 um2
     - 13,259.3 um2
   * - utilization with taps and macros
     - 70.0%
     - 70.6%
   * - flops
     - 15,330
     - 15,480
   * - scan chain lengths
     - 958 to 959
     - 966 to 968
   * - clock insertion at SS
     - 369.2 ps
     - 370.7 ps
   * - clock skew, flops and macro clock pins
     - 50.1 ps
     - 50.6 ps
   * - SLVT share of cells
     - 13.8%
     - 14.6%
   * - hold buffers, share of cell area
     - 4.45%
     - 4.43%

The ECO added 1,282 cells: 950 of the patch's logic (150 of them flops), 12
buffers that drive the new pins of released nets with five new pins or
more, 258 repair buffers for slew and setup and 62 hold buffers. It removed
279 released cells that the patch left without loads, moved and resized no
released cell, and rerouted 5,448 nets by its routing stage's count
(7,684 by the count of sign-off's frozen check in ``signoff-09`` to ``signoff-11``). The
150 new flops hang on existing leaves of the core clock tree and are
stitched into the nearest of the 16 scan chains, which keep their scan-in
and scan-out pins. A top's scan patterns of release 1.0 do not fit release
1.1, whose chains hold 966 to 968 flops where release 1.0's held 958 to
959.

The hand-off views of release 1.1 are written by ``make eco-views`` into
``build/eco/views`` (functional and shift Liberty views at SS and FF, SPEF
at SS and FF, abstract LEF, GDS, netlist and the SDC of both modes) and
checked as those of release 1.0. Their manifest names the ECO's final
database and GDS, and ``make eco-views-database`` fails if it names another.

.. list-table:: Checks of the views of release 1.1 (``make eco-views``, ``eco-08``)
   :header-rows: 1
   :widths: 28 14 16 21 21

   * - view
     - checks
     - kinder than 1 ps
     - kindest
     - most pessimistic
   * - functional, SS
     - 8,336
     - 0
     - +0.23 (``axi_awaddr[19]`` early)
     - -20.85 (``slc_miss_addr[24]`` hold)
   * - functional, FF
     - 8,336
     - 0
     - +0.12 (``axi_awaddr[14]`` early)
     - -10.67 (``slc_miss_addr[24]`` hold)
   * - shift, SS
     - 8,332
     - 0
     - +0.65 (``slc_miss_addr[9]`` setup)
     - -1.01 (``slc_fill_target_kind[7]`` late)
   * - shift, FF
     - 8,332
     - 0
     - +0.66 (``slc_miss_addr[9]`` setup)
     - -0.56 (``slc_fill_target_offset[18]`` late)

The abstract check passed with no finding: every pin on the side and layer
of the DEF, M1 to M7 obstructed, and the M9 supply pins. The clock arrival
at the port registers (``make port-latency`` on the ECO's database) is 173.4
to 333.2 ps at SS and 109.1 to 204.9 ps at FF for the core clock (release
1.0: 170.9 to 328.6 ps and 106.9 to 201.5 ps), and 41.7 to 50.7 ps at SS
and 26.4 to 31.9 ps at FF for the ring clock. A top that has timed release
1.0 against its views should time release 1.1 again with the new views; no
port changed its clock or its mode.

Not checked
-----------

* The kit's extraction rules hold one model, so the slow and fast SPEF carry
  the same parasitics, and the views differ only by their cell libraries.
* The macros have a typical timing view only, so the clock latency at their
  pins and the timing of paths through them are estimates at both corners.
  No port arc of the views passes through a macro, because every port is
  registered at the pin.
* The views were compared with the block only at the two conditions above.
  Other transitions and loads rest on the tables' interpolation.
* No top level has instanced the views. Flat timing of four instances, hold
  at a top against the views, and a top-level route to the pins under the
  abstract's obstructions were not tried.
* The abstract and the GDS were not run through DRC or LVS as part of a top.
* The constraints of each mode written with the views were not checked.
* The shift views were compared with the layout tool's own timing of the
  block, which also wrote them, not with OpenSTA's or with sign-off's timing
  of the shift mode.
* The static drop was judged with ideal supplies at the block's M9 pins. The
  top's grid, and the drop that it adds, were not analysed.
* That scan shift opens the macro clock gates rests on the routed netlist,
  in which the test enable of each of the 64 gates reaches ``scan_en``
  through buffers and an even number of inverters. No simulation clocks a
  macro in shift, because the scan flush passes no macro.
