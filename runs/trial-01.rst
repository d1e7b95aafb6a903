Trial 1: release 1.1's RTL at 800 ps (1.25 GHz), placed and with a clock tree
===============================================================================

A faster speed grade needs a measured starting point. Release 1.1's RTL (the
copy that ``eco/rtl.patch`` makes of the RTL of ``19c053f``) was synthesized
and laid out with the release's flow, floorplan and settings at a core
period of 800 ps, in ``build/trial-800``. Nothing under ``rtl/``, ``tb/``,
``constraints/`` or ``flow/`` changed. ``make trial-place trial-cts
TRIAL_PERIOD=800`` (``tools/trial.mk``) writes a copy of
``constraints/func.sdc`` with the period, the bounds of one period on the
reset and ring crossings (800 ps) and the scan ports' 30% of it (240 ps).
Uncertainty, OCV derates and the slice, AXI and ring budgets (360, 450 and
2,500 ps) are those of the release. Synthesis, floorplan, power grid, scan
and placement took under a minute on four threads, and the clock tree a
minute and a half. The trial ran beside the constraint audit of
``signoff-12``. A clean clone of ``cbfd1b5`` with an empty HOME repeated
both stages in 2 minutes 25 seconds to the same placed and tree DEFs
(sha256 ``0bb75aea`` and ``516b86ab``).

The clock tree stage of ``flow/cts.tcl`` stopped at its first run:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm fill_buffer.g_lane\[0\].u_fill_lane.u_macro_clock_3/A of dont_touch net clock_spine_0_out

The procedure that shortens a macro clock chain puts the hold back on the
spine before it destroys the dropped buffer, whose input is still on the
spine. No released layout ever shortened a chain after lengthening it, so
the fault never showed. The trial runs a copy of the flow under its own
folder with those two steps swapped; ``flow/cts.tcl`` stays as it is,
because it is an input of both released layouts. The fault is open in the
flow for the next speed grade.

Figures
-------

Slack is at SS from the flow's own timing, with wires estimated from
placement. Release 1.0's figures are those of its own flow stages at 901 ps
(``route-09``, rebuilt in ``signoff-12``).

=================================  ========================  ========================
figure                             release 1.0 at 901 ps     trial at 800 ps
=================================  ========================  ========================
synthesized cells                  70,884                    71,633 (15,480 flops)
synthesized RVT / LVT / SLVT       84.8 / 8.5 / 6.7%         74.0 / 13.3 / 12.7%
placed cells, SLVT share           81,306, 8.5%              83,445, 18.1%
placed area, utilization           15,444 um2, 66%           15,656 um2, 66%
placed WNS / TNS (ideal clock)     +23.7 / 0 ps              -22.1 / -31.6 ps
failing endpoints, placed          0                         5
endpoints within 50 ps             n/a                       736
WNS / TNS after the tree           +3.5 / 0 ps               -55.2 / -3,001 ps
failing endpoints, tree            0                         192 (-51.7 / -2,386 ps)
hold after the tree, FF            +14.6 ps                  +14.8 ps
area after the tree                16,317 um2, 69%           16,766 um2, 71%
insertion delay, tree              356.9 ps                  372.9 ps (limit 380)
skew, tree                         38.4 ps                   54.0 ps (limit 60)
=================================  ========================  ========================

The tree's insertion delay and skew come from ``scripts/clock_report.tcl``
on each 5_cts.def with wires estimated from placement. On the release,
routing and extraction added 12.3 ps of insertion and 11.7 ps of skew
(369.2 and 50.1 ps on ``route-09``). The failing endpoints after the tree
come from ``scripts/slack_by_unit.tcl``, which times the database again with
the port budgets taken from the built tree, so its totals differ a little
from the stage's own report.

Release 1.0's placed database, synthesized for 901 ps and timed against the
trial's constraints (``make trial-release-timing``), fails 1,811 endpoints
with a WNS of -77.3 ps and a TNS of -29,276 ps, 1,207 of them from the
allocation stage to the MSHR table. Synthesis for 800 ps brings that to 5
failing endpoints, with about 1% more cells than release 1.0's synthesis
and twice its SLVT share.

Failing paths by cause
----------------------

Endpoints after the tree, grouped by the unit of their start and end. The
scan enable paths are the flow's alone. Sign-off holds ``scan_en`` at 0 in
the functional mode and times shift at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 7 9 54

   * - cause (start to end)
     - ends
     - worst ps
     - fix and rough gain
   * - port budget and fan-out: ``axi_wready`` and ``axi_awready`` to the
       write queues of ``fabric``
     - 93
     - -33.1
     - ``axi_wready`` loads the 290 payload flops of the W queue through six
       inverter stages (about 125 ps), and those flops are clocked 51 ps
       before the mean. An RTL skid register on the W and AW queues' outputs,
       so that the ready only steers a small register: about +150 ps
   * - port budget and logic depth: ``slc_miss_level`` to the allocation
       stage
     - 67
     - -37.5
     - 11 gates of level decode after the 360 ps budget, and the stage's
       registers clocked 53 ps before the mean. Useful skew on the stage's
       gated clocks (+40 ps) or an input register stage in the RTL (one cycle
       of miss latency, about +300 ps)
   * - logic depth: victim table to the victim buffer's drain line
     - 18
     - -17.3
     - 19 gates pick the drain line among 32 victims. SLVT and sizing on the
       path (about +20 ps), or the pick registered a cycle ahead of the drain
       grant (RTL, about +150 ps)
   * - clock gate: ``slc_victim_level`` to the victim buffer's capture gates
     - 4
     - -51.7
     - the capture gate of a victim group is clocked at its tap, 150 ps
       before the mean, and its enable needs 66 ps of setup. A capture enable
       registered in the RTL, or the gate fed after a delay on its clock pin:
       about +60 ps
   * - macro access: fill and victim buffer reads to the fill port and
       ``fabric``
     - 4
     - -14.2
     - 240 ps from the macro clock to read data (the typical view with its
       10% derate), then the SEC-DED decode and the queue select, 210 um from
       lane 8 to the fill port. Read data registered before correction (RTL;
       the fill latency is 4 of its 6 cycles): about +250 ps
   * - scan enable: ``scan_en`` to the ring node's flops
     - 3
     - -42.1
     - flow only, not a miss at sign-off
   * - other single paths
     - 3
     - -10.5
     - victim table to arbiter and registers, and ``axi_wready`` to the
       arbiter

The address broadcast along the strip does not fail at 800 ps. It is the
largest group near the limit: after placement 372 endpoints from the
allocation stage to the MSHR table lay within 50 ps of failing (worst
+14.6 ps, start and end up to 223 um apart), and none failed after the
tree. A speed grade past 1.25 GHz would meet it first; a copy of the
broadcast register for each half of the strip would give about +40 ps.

The clock is the other limit. The trial's tree reached 372.9 ps of insertion
delay and 54.0 ps of skew before routing. If routing adds what it added on
the release, the tree ends at about 385 ps and 66 ps, over both of the
specification's limits of 380 and 60 ps. Clock buffers in SLVT, which the
flow does not use for the tree, are the first candidate (an estimate of
30 to 40 ps less insertion).

Not run
-------

The trial was not routed, extracted or judged by sign-off, and its hold,
power and drop were not measured beyond the tree stage's hold report. The
macros have only a typical view, so every figure that includes a macro
access is an estimate.
