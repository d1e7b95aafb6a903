Sign-off 1: first whole run
===========================

The first whole ``signoff run -j 4`` ran on a layout built from ``aea8f8c``
in a clean clone (97 minutes). That layout predates the LVT leaf trees and
the RTL fix of ``1d788b6``. It ended in SIGNOFF FAIL.

Passed (12): size, placement, design, grid, lvs, macros, bench, corners,
coverage, routing, drc, goals.

Failed on real misses, now listed in ``signoff/pending``:

* setup in ``func`` at SS, -58.9 ps, from ``axi_wready`` to the enable of a
  W queue slot's clock gate (37 of 32,759 endpoints, 0.72 ns in all);
* slew on the clock gates' SE pins, 618 ps at SS against 320 ps, because
  ``scan_en`` has no buffer tree;
* ``axi_wready`` meets logic with no port buffer.

Could not run, so they count as failed: equiv, rtl, structure, crossings,
power, ir and gate simulation of the final netlist ended in ERROR reading
the layout's netlist. ``flow/cts.tcl`` gives each macro clock buffer and its
net the same name (``*.u_macro_clock``), and the same clash left 138 nets
without parasitics. sdc, exceptions, constrained and clocks hit their time
limit, most likely for the same reason. record fails until a run is made
with ``--record``.

Next: rename the macro clock buffers or their nets, build a buffer tree on
``scan_en``, buffer ``axi_wready``, take the AXI ready inputs off the clock
gate enables in the RTL, and run the whole sign-off again on the current
layout.
