Route 5: port nets held, macro straps
=====================================

Route 5 is the layout of ``signoff-03``. It adds two changes to
``route-04`` (flow of ``904a244``, RTL ``2ff03d7``, outline of 233 rows of
6,940 sites):

* The nets between the ports and their buffers are held after port
  buffering. In ``route-03`` repair had rebuilt a cone onto
  ``slc_miss_level[0]`` beside its buffer, which sign-off's port buffer
  check failed.
* The macro grid now has M6 straps (0.16 um, 1.08 um apart) and M7 straps
  (0.544 um, 3.04 um apart) over every macro, joined to the M8 straps. In
  ``signoff-02`` the macro pins read 46 mV of drop where the cells beside
  them read about 10 mV, with the macro current carried to M7 straps
  13.5 um apart by the core's M6 straps alone. The dense straps took the
  worst macro pin to 34.5 mV; the rest lies between the node at the macro's
  centre, where the analysis draws its current, and the straps above it.

==============================  =========  =========  =========  ======  =====  ===========
stage                           WNS SS     TNS SS     hold FF    ovfl    DRC    cell area
                                (ps)       (ps)       (ps)                      (um2)
==============================  =========  =========  =========  ======  =====  ===========
place                           -33.2      -33.2                                15,422
cts, placement RC               -6.5       -6.5       +6.2
global route, before repair     -99.8                 -3.7       0
global route, after repair      +31.7      0          +8.5       0
routed and extracted            +44.3      0          +6.3       0       0      16,367
==============================  =========  =========  =========  ======  =====  ===========

The one placed miss runs from the east fill macro's read data across the
strip into the fill output register (``fill_port.queue.out_payload[144]``).
It is met once the tree is built, and stands in ``signoff/pending`` for the
placed-slack step of CI. Global routing used 26.7% of the resources with no
overflow, and 4.9% of the die was above 100% at its tightest.

``make clock-report cell-mix``::

    insertion delay: 360.0 ps at mshrs.entries[4].allocating_way[3]$_DFFE_PP_/CLK (limit 380 ps)
    skew: 46.8 ps (limit 60 ps)
    SLVT cells                         12189 (13.5%)          28%
    hold buffer area (um2)             307.8 (2.37%)     under 7%
    utilization with taps and macros          69.4%

A sign-off run of power and IR drop alone on this layout (20 minutes) read
a total of 256 mW and::

    fail drop/VDD: 5.4794 % (at most 2.5), 34.5 mV at victim_buffer.g_lane[2].u_victim_lane.u_macro (104.592, 23.664)
    fail drop/VSS: 5.7133 % (at most 2.5), 36 mV at victim_buffer.g_lane[12].u_victim_lane.u_macro (238.242, 39.696)

Each macro counts 7.3 mW there, 6.0 mW of it from the internal power in its
Liberty view at the workload's clock activity and 1.2 mW from the limits,
drawn at one node at the macro's centre. The cells beside the worst macro
read 0.626 to 0.629 V, and the worst cell anywhere 0.621 V (1.4%). The
requirements give 1.2 mW for each macro in all, so the drop stands in
``signoff/pending`` as a limit that misstates them.
