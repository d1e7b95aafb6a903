Route 7 and route 8: gated macro clocks and a denser top grid
=============================================================

The fourth whole sign-off run (``signoff-04``) read a static drop of 5.48%
on VDD and 5.71% on VSS at SS against 2.5%, and put 234.8 of the block's
256.2 mW in the 32 macros. The macro's Liberty view charges 1.345 pJ on
every edge of each clock pin, and both clocks of every macro ran in every
cycle, while the workload reads and writes each macro at most every other
cycle. The drop sat between each macro's centre, where sign-off draws its
current, and the M9 straps that feed the block. Sign-off's current file put
10.2 mA on an 8.5 um run of one M8 strap next to the worst macro, about
22 of its 34.5 mV.

The two causes were fixed one at a time, each on its own layout, with
sign-off's power and ir checks run alone on each (``signoff-05`` and
``signoff-06``, both partial runs with ``--only``).

* ``route-07`` (RTL ``19c053f``, flow of ``c1913a0`` and ``3c2871f`` with
  the old grid): each macro's read and write clocks pass a clock gate of
  their own (C4 in the design review). The layout makes the 64 gates ICGx4
  LVT cells on buffer chains from the trunk spine, since the X1 gate drove
  the 25 fF clock pin with a 329 ps slew and, on the tap itself, clocked the
  macro 40 to 51 ps late.
* ``route-08`` (flow of ``4799da1``): M8 straps every 6.75 um and M9 straps
  every 13.5 um, half the old pitches. A drop estimate of the grid alone,
  with every macro at 7.33 mW, had fallen from 6.6% to 1.4% on VDD with this
  grid, against 3.6% with M9 alone halved.

.. code-block:: text

   signoff-05  fail drop/VDD: 2.9341 % (at most 2.5), 18.5 mV at victim_buffer.g_lane[2].u_victim_lane.u_macro
   signoff-05  fail drop/VSS: 3.0554 % (at most 2.5), 19.2 mV at victim_buffer.g_lane[12].u_victim_lane.u_macro
   signoff-06  FAIL  ir  2 of 3 items passed
               fail pending/drop/*: nothing fails under the pending row rottnest_mshr:ir:drop/*: remove the row

================  =========  ==========  ==========  =========  =========
layout            power      macros      VDD drop    VSS drop   run
================  =========  ==========  ==========  =========  =========
``route-06``      256.2 mW   234.8 mW    5.48%       5.71%      ``signoff-04``
``route-07``      145.8 mW   125.5 mW    2.93%       3.06%      ``signoff-05``
``route-08``      145.9 mW   125.5 mW    0.77%       0.76%      ``signoff-06``
================  =========  ==========  ==========  =========  =========

Each macro now draws 3.9 mW in sign-off (its view's clock power at the
workload's gated activity plus the limits' 1.2 mW) against 7.3 mW before.
The clock tree's own power fell from 5.8 to 5.0 mW.

================================  =========  =========  =========  =========
stage (flow's own timing)         ``route-07``          ``route-08``
--------------------------------  --------------------  --------------------
                                  WNS SS     hold FF    WNS SS     hold FF
================================  =========  =========  =========  =========
place                             +25.0                 +23.7
cts, placement RC                 +31.9      +11.9      +24.4      +11.1
global route, after repair        -5.8       +12.0      +18.1      +12.0
routed and extracted              +24.1      +6.2       +38.1      +8.2
================================  =========  =========  =========  =========

On ``route-08`` the macro clock pins lie -3.8 to +0.4 ps from the median
register latency after the tree, the routed insertion delay is 368.5 ps
(limit 380) and the skew 53.0 ps (limit 60), with 10.8% SLVT cells and hold
buffers at 2.93% of cell area. Sign-off's slack on ``route-08``
(``signoff-06``) is +44.2 ps at SS and +5.8 ps hold at FF. The hold margin of
12 ps left less than the 6 ps that the top needs, and went to 16 ps for
``route-09``.

The placed slack is now positive (+23.7 ps), so its listed miss was
removed. The ir row went from the pending list. Not checked on these two
layouts: the rest of sign-off, which ran whole on ``route-09``.
