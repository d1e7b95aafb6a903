ECO 3: release 1.1's corrected-error report on the routed database of route 9
============================================================================

``eco-03`` is the ECO of release 1.1 made by ``make eco-final`` at
``48f2107`` from the routed database of ``route-09`` before fill (final DEF
sha256 ``5e17116c`` after the release's own finish). The patched RTL
synthesizes with 150 new registers. Synthesis, the patch of
the routed netlist, the edits and placement, routing with repair, and the
release's finishing stage took about 1, 2, 1, 11 and 3 minutes with 4
threads (8 for routing).

``eco-01``, made the same way at ``bcf44b0``, was not equivalent to the
patched RTL. Its scan step put each new flop into a chain at the first pin
after the flop before it, which was in places the input of a buffer that
also drove functional loads, so those loads took the new flop's output.
CI's routed equivalence check ended NOT-EQUIVALENT on it, and sign-off's
equiv check found 1,236 registers whose next state differed (counters, W
queue data, victim state). The stage now inserts at the next flop's scan
input and leaves the chain's buffers alone.

.. code-block:: text

   new cells 950, taps 512, inverted taps 37, re-pointed pins 19, removed cells 279
   self-check PASS on 36859 points
   scan chain lengths 966 to 968
   clock pins of 147 new flops on leaves, the farthest 22.9 um from its leaf's sinks
   released cells checked: 96656, moved 0, gone 0, removed by the patch 279
   new pins moved to a nearer copy of their tapped net: 61
   [INFO RSZ-0032] Inserted 1837 hold buffers.
   after repair:
   slow corner: worst setup slack -54.3, worst hold slack 38.0
   fast corner: worst setup slack 199.9, worst hold slack 11.9
   nets rerouted: 12498, unrouted nets: 0, router violations: 0

The patch adds 950 cells (150 flops, 716 copied gates, 37 inverters for
taps of a complement and 47 gates that join two released nets) and takes
out 279 released cells that it leaves without loads, most of them the old
read multiplexer. Repair added 92 buffers for slew and capacitance and
1,837 hold buffers. No released cell moved.

=============================  ===============  ===============
figure                         route-09         eco-02           eco-03
=============================  ===============  ===============  ===============
standard cells                 92,981           95,590           95,581
cell area                      13,122.5 um2     13,347.1 um2     13,346.2 um2
utilization, taps and macros   70.0%            70.9%            70.9%
SLVT share                     13.8%            13.4%            13.5%
hold buffers, share of area    4.45%            5.18%            5.18%
scan chain lengths             958 to 959       966 to 968       966 to 968
setup, flow, SS                +39.1 ps         -217.0 ps        -54.3 ps
TNS, flow, SS                  0                -5,464.7 ps      -1,000.2 ps
hold, flow, FF                 +10.2 ps         +12.3 ps         +11.9 ps
clock insertion, SS            369.2 ps         371.6 ps         372.4 ps
clock skew                     50.1 ps          51.0 ps          51.9 ps
router violations              0                0                0
nets rerouted (stage count)    n/a              12,454           12,498
=============================  ===============  ===============  ===============

``eco-02`` (``cb10818``) missed setup by 217.0 ps from the released
write-strobe decode into the enables of the new counts. ``eco-03`` registers
the three clears with the access, and its worst paths (-54.3 ps) now run
from the access address through a released decode of 25 and 20 loads into
the answer register and into the victim count (-45.4 ps), in gates of
the smallest size: repair holds every released cell in place and size, and
the new cells found no free sites to grow into, so it stopped short
(RSZ-0062). The released paths' hold fell by up to 11 ps where the
incremental router moved their wires around the new cells, which is why
hold repair added about 1,840 buffers and most of the rerouted nets.

Trial layouts
-------------

Nine layouts of uncommitted states of the patch and the stage came before
``eco-01``, each from the same released database, with the scan step of
``eco-01``. They are not
reproducible from the repository, and only their findings are kept:

* the first tapped the core reset at its register, which then drove 156 fF
  at a 2 ns slew (-829.7 ps); each new pin now takes the nearest copy of a
  buffered value, and such values no longer draw the new cells' seeds;
* a lane's flag flop was seeded from all its pins and landed about 80 um
  from its decoder; flops are now drawn by the cells that drive them;
* repair that could size released cells moved 91 of them and failed the
  stage; released cells are now held in place and size during repair;
* the read multiplexer and the counts missed by 640 ps (C12 of the design
  review); the registered selects and the restructured add brought the miss
  to between 27 and 276 ps over the last four trials, the spread coming
  from the patch's changing taps and places; ``eco-01`` missed by 149.6 ps,
  ``eco-02`` by 217.0 ps and ``eco-03`` by 54.3 ps.

Checks of eco-03
----------------

A partial sign-off run of ``signoff/rottnest_mshr_eco1.toml`` on ``eco-03``
(``--only equiv,frozen,slack,power,ir,goals``, 39 minutes, -j 4, beside CI):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 357 s
           note: placement: frozen.except allows 279 changes
   PASS  equiv        6 of 6 items passed, 744 s
   OPEN  slack        35 of 36 items passed, 1760 s
           fail setup/func/SS: -0.031689 ns (at least 0), registers.access_addr[3]$_DFFE_PP_/QN to registers.ack_rdata[4]$_DFFE_PP_/D; 39 of 33113 endpoints miss, by 0.3138 ns in all
   PASS  power        4 of 4 items passed, 1796 s
   PASS  ir           2 of 2 items passed, 2070 s
   figures: cells_added=2879 cells_removed=279 cells_resized=0 cells_moved=0 nets_rerouted=13256

==========================  ======================  ======================
figure (sign-off)           release 1.0 (signoff-07) eco-03
==========================  ======================  ======================
setup, func, SS / TT / FF   +60.6 / +174.3 / +222.2  -31.7 / +131.9 / +196.4
hold, func, SS / TT / FF    +36.1 / +20.5 / +7.4     +37.8 / +22.7 / +14.3
setup, shift, SS            +505.3 ps                +393.3 ps
power at SS                 146.2 mW                 140.3 mW
in the macros               125.5 mW                 120.0 mW
clock tree                  5.0 mW                   5.0 mW
static drop, worse rail     0.77%                    0.74% (4.64 mV)
==========================  ======================  ======================

The goals check of that run met cells added (2,879 of 3,000), nets rerouted
(13,256 of 15,000) and hold at FF, failed setup (listed in
``signoff/pending``), and could not judge the bench and die-area goals,
whose figures come from checks that the partial run left out. The power
comes from the ECO's own workload run, whose activity differs from the
release's.

Also on ``eco-03``: the routed equivalence with the patched RTL
(EQUIVALENT in 947 s), the scan flush (15,480 flops on chains of 966 to 968)
and the four-state reset runs pass, and CI at ``be7876a`` passed 30 steps
with none failed in 33 minutes, beside this partial run.

A second build of the ECO from the same commits in another build folder
wrote the same routed DEF (sha256 ``bd1024bd``) and the same slacks.

Not checked: the whole sign-off run of the ECO, and the hand-off views of
release 1.1. No picture of the ECO's layout was drawn; the README's picture
is the released ``route-09``.
