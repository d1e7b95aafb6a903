Rottnest-MSHR integration notes
===============================

Rottnest-MSHR (``rottnest_mshr``) is delivered as a hard block, one for each
of the four L2 slices. Each instance lies between its slice's data array to
the north and the slice's mesh stop to the south. These notes give what the
slice owner needs to place, connect, power and time it. The behaviour at the
ports is specified in *Rottnest-MSHR interface*, and the design of the block
in *Rottnest-MSHR specification*.

The figures come from the layout ``route-11``, which the flow of
``1559b15`` made from the RTL of ``dccff6d``, and from the hand-off views
written from it, unless a table or a sentence names another run.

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
their drops add. The macros have no power model. Sign-off counts each
macro at the clock power of its Liberty view at the workload's activity plus
the requirements' 1.2 mW, and draws a macro's current at its centre. The
workload is the testbench's sustained run, one fill and one writeback every
two cycles.

In ``route-11`` the block takes 0.74% of the limit, measured from ideal
supplies on its M9 pins, which leaves 1.76% (11.1 mV) on each rail for the
top.

.. list-table:: Power and static drop at SS in sign-off
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - layout and run
     - power at the workload
     - of it in the macros
     - drop on ``VDD``
     - drop on ``VSS``
   * - ``route-11``, ``signoff-13``
     - 140.4 mW
     - 120.0 mW
     - 0.74% (4.65 mV)
     - 0.73% (4.58 mV)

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
     - south, M5, x = 188.46 um, 4.14 fF at SS
     - core domain and both clocks of the macros
   * - ``ring_clk``
     - 5 ns
     - west, M4, y = 30.11 um, 3.52 fF at SS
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
register 264.7 and 335.5 ps after the pin at SS, and 149.4 and 204.6 ps at
FF. The ring clock takes 55.2 to 61.7 ps at SS and 34.5 to 38.3 ps at FF. A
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
the extracted wires of ``route-11``. For an input it counts all registers
and clock-gate enables that check the input, and for an output the register
that launches it. The ready and valid inputs that have rows of their own
also drive clock-gate enables, whose gates are clocked ahead of the flops,
and that gives their earlier early figure. No port reaches the enable of a
macro clock gate.
``make port-latency LAYOUT_RUN=route-11`` on the final layout writes the
table of every port bit to ``build/integration/port_latency.route-11.rpt``.

.. list-table:: Clock arrival at the port registers, ``route-11`` (ps)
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
     - 257.7
     - 338.3
     - 153.0
     - 204.8
   * - ``slc_*`` inputs other than below
     - ``clk``
     - 261.0
     - 338.7
     - 155.0
     - 205.5
   * - ``slc_fill_ready``
     - ``clk``
     - 200.7
     - 338.3
     - 128.0
     - 205.2
   * - ``slc_miss_valid``, ``slc_miss_level``
     - ``clk``
     - 189.2
     - 339.4
     - 117.8
     - 205.8
   * - ``slc_victim_valid``, ``slc_victim_level``
     - ``clk``
     - 169.9
     - 331.0
     - 105.9
     - 201.8
   * - ``axi_*`` outputs
     - ``clk``
     - 262.4
     - 335.1
     - 155.1
     - 204.3
   * - ``axi_*`` inputs other than below
     - ``clk``
     - 258.2
     - 344.1
     - 152.7
     - 202.1
   * - ``axi_awready``, ``axi_wready``
     - ``clk``
     - 183.9
     - 335.1
     - 113.1
     - 204.3
   * - ``axi_rvalid``
     - ``clk``
     - 199.7
     - 326.3
     - 121.3
     - 199.5
   * - ``rst_n``
     - ``clk``
     - 279.7
     - 326.2
     - 172.6
     - 199.5
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
     - ``ring_clk``
     - 53.8
     - 64.8
     - 33.3
     - 40.2
   * - ``scan_in[0]``
     - ``ring_clk``
     - 55.4
     - 64.8
     - 34.8
     - 40.2
   * - ``scan_in[15:1]``, ``scan_out``
     - ``clk``
     - 253.8
     - 312.5
     - 151.1
     - 189.4
   * - ``scan_en``, all flops and clock gates
     - both
     - 53.8
     - 352.3
     - 33.3
     - 214.8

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
``route-11`` without variation, which the views match (see `Hand-off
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
     - 103.6
     - 209.8
     - 49.5
     - 131.7
   * - ``axi_*``
     - 14.6
     - 193.5
     - -9.6
     - 123.9
   * - ``ring_in_*`` (to ``ring_clk``)
     - 404.5
     - -3.0
     - 185.0
     - 5.4
   * - ``scan_in[0]`` (to ``ring_clk``)
     - 95.5
     - -36.8
     - 31.0
     - -11.1
   * - ``scan_in[15:1]``
     - -65.7
     - 178.9
     - -70.0
     - 121.3
   * - ``rst_n`` (recovery)
     - -238.6
     - none
     - -152.7
     - none
   * - ``ring_rst_n`` (recovery, to ``ring_clk``)
     - 0.6
     - none
     - -5.9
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
     - 423.3
     - 664.6
     - 238.4
     - 367.4
   * - ``axi_*``
     - 408.1
     - 571.3
     - 231.1
     - 320.9
   * - ``ring_out_*`` (from ``ring_clk``)
     - 198.4
     - 233.7
     - 104.2
     - 117.8
   * - ``scan_out``
     - 426.8
     - 479.7
     - 238.7
     - 261.3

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
keeps running through a core reset and answers every access to an address
from 0x10 up with status 1 until it sees the core domain released. Both resets are held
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

The block holds 16 scan chains of the 15,520 flops, balanced by length and
stitched by location. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. In shift mode ``scan_en`` is high, both clocks run at
100 MHz and both resets are held inactive. ``scan_en`` is also the test
enable of the clock gates, which are all open while the chains shift. In
functional mode ``scan_en`` must be held low.

.. list-table:: Chains of ``route-11``
   :header-rows: 1
   :widths: 20 16 64

   * - chains
     - flops
     - content
   * - 0
     - 970
     - 74 ``ring_clk`` flops, the lockup latch ``scan_lockup_ring``
       (DLLx1), then 896 ``clk`` flops
   * - 1 to 15
     - 970
     - ``clk`` flops

No chain of ``route-11`` inverts the data between ``scan_in`` and
``scan_out``. The scan flops have only an inverted
output and the shift paths contain inverters, so the inversion of each chain
can change from layout to layout. The chain trace of ``make scan-flush``
reports it for each routed netlist. The flush of the ``route-11`` netlist
shifted 18,480 bits through the 16 chains in 2,124 cycles with no wrong or
unknown bit.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final
database, with ``flow/views.tcl`` (unchanged since ``25960d9``) and
``constraints/views.sdc`` (unchanged since ``4760e27``). The views listed
here were written from the final database of ``route-11`` (sha256
``8d059da0``, final DEF ``097e9cad``), which the flow of ``1559b15`` made
from the synthesized netlist of the RTL of ``dccff6d``. The manifest of
these views names ``route-11`` and commit ``1559b15``.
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
     - a link to the final GDS of ``route-11`` (``e8683d6f``)
     - one top cell, whose outline is the die, and each pin a labelled pin
       shape on its layer, as in the abstract
   * - ``rottnest_mshr.lef`` (``abbcc5cc``)
     - the abstract writer of the router, with obstructions on all layers
       that the block uses
     - 2,146 signal pins and 2 supply pins, each on the side and layer and
       with the shape of the final DEF, obstructions over the whole outline
       on M1 to M7, 28 straps of each supply net on M9, size equal to
       the die
   * - ``rottnest_mshr.v`` (``825ae737``)
     - the final netlist without filler and tap cells
     - 2,146 ports, linked by the open timer, all loaded nets annotated by
       the parasitics
   * - ``rottnest_mshr.slow.lib`` (``a726d86a``), ``rottnest_mshr.fast.lib``
       (``898bb3d5``)
     - one session a corner, with that corner's libraries alone,
       ``constraints/views.sdc`` and the corner's parasitics
     - all pins against the block's own timing on the same netlist and
       parasitics (below), and the fast clock-to-output below the slow one
       at all timed outputs
   * - ``rottnest_mshr.slow.spef`` (``916e24c6``), ``rottnest_mshr.fast.spef``
       (``67ba0341``)
     - extraction of the final database with the kit's rules, one session a
       corner
     - read back onto the netlist
   * - ``rottnest_mshr.shift_slow.lib`` (``7989f8cf``),
       ``rottnest_mshr.shift_fast.lib`` (``1b45c067``)
     - one session a corner, with ``constraints/views_shift.sdc`` and the
       SPEF of the same corner
     - all pins against the block's own timing in shift mode (below)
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
the block's wire to the pin (up to 4.6 fF), and the delay tables start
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
functional views (within 0.8 ps in ``route-09``), because every clock gate
is open in shift and the scan flops check their data input in either mode.

OpenSTA passes no rising edge through a clock gate whose test enable is held
high, and in shift mode it left 12,542 of the 15,362 register clock pins of
``route-09`` unclocked. The layout tool passes that edge, so it writes the
views and times the block for the comparison below, and OpenSTA reads the
views back. Both steps stop if any register clock pin lacks either clock
edge. In functional mode the layout tool's timing of ``route-09`` was never
more than 0.28 ps kinder than OpenSTA's and was harsher at up to 37 ports by
up to 20.9 ps, which is also where the functional views were pessimistic.

Liberty against the block
~~~~~~~~~~~~~~~~~~~~~~~~~

Each view was instanced alone and clocked at its pins, and each port was
timed at zero external delay from its clock, bare (0 ps transition, no
load) and loaded (20 ps, 5 fF). The block's netlist and parasitics were
timed the same way with ``constraints/views.sdc``, one corner and load a
session. 8,336 checks were compared at each corner. A view may be kinder
than the block (a larger slack) by at most 1 ps, the size of the table
interpolation, and no view was kinder by more than 0.21 ps. The views are
pessimistic at some inputs by up to 34 ps, most at the hold of
``ring_in_data`` and ``slc_miss_addr``.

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
     - -18.92
     - +0.14
     - -10.25
     - +0.07
   * - ``slc_*``
     - hold at input
     - -29.20
     - +0.06
     - -17.47
     - +0.08
   * - ``slc_*``
     - clock to output
     - -1.27
     - +0.21
     - -0.62
     - +0.11
   * - ``axi_*``
     - setup at input
     - -0.27
     - +0.16
     - -1.55
     - +0.05
   * - ``axi_*``
     - hold at input
     - -6.81
     - +0.04
     - -3.31
     - +0.08
   * - ``axi_*``
     - clock to output
     - -1.15
     - +0.15
     - -0.57
     - +0.13
   * - ``ring_*``
     - setup and hold at input
     - -33.77
     - +0.02
     - -16.98
     - +0.01
   * - ``ring_*``
     - clock to output
     - -0.22
     - -0.03
     - -0.14
     - +0.01
   * - ``scan_*``
     - setup and hold at input
     - +0.15
     - +0.15
     - -0.08
     - +0.04
   * - ``scan_*``
     - clock to output
     - -0.86
     - +0.12
     - -0.48
     - +0.02
   * - ``rst_n``
     - recovery at input
     - +0.09
     - +0.09
     - -0.03
     - -0.02

A copy of the slow view of ``route-09`` with the late clock-to-output arc of
``axi_arvalid`` made 20 ps faster failed at 19.20 ps (bare) and 19.59 ps
(loaded). A copy of the abstract with ``slc_fill_valid`` moved to M6,
``axi_rdata[3]`` moved one track east and the M3 obstruction cut to half the
outline failed with 7 findings.

The shift views are compared with the block's own timing in shift mode by
``make views-shift-check``, under the rules of the functional comparison.
The figures below come from ``make views-shift views-shift-check`` on the
final database of ``route-11``.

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
     - +0.71 (``slc_miss_addr[7]`` setup)
     - -1.05 (``slc_fill_target_offset[16]`` late)
   * - FF
     - 8,332
     - 0
     - +0.72 (``slc_miss_addr[7]`` setup)
     - -0.57 (``slc_fill_target_offset[16]`` late)

The 8,332 checks are the functional 8,336 without the four checks of the
resets. A copy of the slow shift view of ``route-09`` with the late
clock-to-output arc of ``scan_out[4]`` made 20 ps faster failed at 19.05 ps
(bare) and 19.89 ps (loaded). A shift view of ``route-09`` written from
``constraints/views.sdc`` passed, because it differs only in the recovery
arcs of the two resets and by up to 0.79 ps in the clock tree arcs, so the
comparison does not tell the two modes apart.

Releases 1.0 and 1.1
--------------------

The layout ``route-11`` replaces ``eco-08``, the ECO's layout of release
1.1, and was placed and routed anew. Its cells, clock tree and scan chains
differ from those of both releases (970 flops a chain, against 958 or 959 in
release 1.0 and 966 to 968 in release 1.1), so a top that placed release 1.0
or 1.1 must place and time the block again with the views of ``route-11``,
and its scan patterns must be made again. The pins, the outline and the
supply pins are placed by the same scripts from the same outline, and the
abstract is the same file as that of release 1.0 (sha256 ``abbcc5cc``).
Releases 1.0 and 1.1 stand at commits ``daba594`` (tag ``release-1.0``)
and ``72a6ec3`` (tag ``release-1.1``), and the ECO's scripts run at commit
``fb9004d``.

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
