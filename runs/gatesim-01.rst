Gate simulation 1: scan flush and reset from unknown
=====================================================

The routed netlist was simulated at gate level in four states, with the kit's
cell models and their specify blocks off, so every cell has zero delay. The
kit models only the RVT cells, and the LVT and SLVT cells were simulated with
the RVT models under their names. The macros used ``model/fakeregfile_32x46.v``.
Both checks run as ``make scan-flush reset-x`` on a copy of
``$(LAYOUT_DIR)/final.v`` in ``build/gatesim``. The targets are in the
simulation include under ``tools/``.

The record is of the netlist that the layout flow wrote at 14:21 UTC from the
flow at ``95eb288`` and RTL ``2ff03d7`` (``final.v``, sha256 ``40d44a38``).
The two netlists before it (12:49 UTC, and 13:27 UTC from the tree of
``7d8b635``) passed both checks, in earlier forms of the testbenches, with
the same chain lengths. Each run took under 30 s on 4 threads and under
0.45 GB.

==================  ==================  ======================  =============
netlist             chains traced       flush                   reset
==================  ==================  ======================  =============
12:49               16, 15,330 flops    18,670 bits, 0 wrong    pass
13:27, ``7d8b635``  16, 15,330 flops    18,670 bits, 0 wrong    pass
14:21, ``95eb288``  stopped, see below  not run                 pass
14:21, after fix    16, 15,330 flops    18,670 bits, 0 wrong    pass
==================  ==================  ======================  =============

The first trace of the 14:21 netlist stopped on a fault of the tracing script::

    scan chains: flop victims.entries[13].line[15]$_DFF_P_ takes SE from rebuffer6988, not scan_en

The flow now gives ``scan_en`` a buffer tree, and that tree uses
``CKINVDCx16`` and ``CKINVDCx20`` cells, which the script did not take for
inverters. It now follows them and requires an even number of inversions from
``scan_en`` to each SE pin. Each flop's SE lies 5 to 15 cells from the port,
behind 2 to 14 inverters.

Scan chains
-----------

``tb/gate/scan_chains.py`` traces each chain from its ``scan_out`` port back
through buffers, inverters, flops and the lockup latch to its ``scan_in``
port. It fails on a chain that starts at another port, ends on a constant or
an undriven net, passes any other cell, or shares a flop with another chain,
and on a flop whose SE does not come from ``scan_en`` or that lies on no
chain. It counts the inversions along each chain, flops and the inverters of the
repaired shift paths alike, and writes the length and parity for the
testbench. The 15,330 flops are all on a chain.

=====  =====  ==========  ==========  ========
chain  flops  inversions  parity      measured
=====  =====  ==========  ==========  ========
0      958    962         even        958
1      958    964         even        958
2      958    974         even        958
3      958    998         even        958
4      958    1,018       even        958
5      958    990         even        958
6      958    1,008       even        958
7      959    981         odd         959
8      958    964         even        958
9      958    986         even        958
10     958    974         even        958
11     958    978         even        958
12     958    970         even        958
13     958    974         even        958
14     958    972         even        958
15     959    965         odd         959
=====  =====  ==========  ==========  ========

The measured column is the flush's own count, described below.

Chain 0 holds the 74 ring-clock flops first, then ``scan_lockup_ring``, then
core flops.

Scan flush
----------

Both clocks ran in phase at the 100 MHz shift rate with ``scan_en`` high and
both resets inactive. Each chain was shifted 2,124 times with its own 32-bit
LFSR sequence. Inputs change and outputs are sampled on the falling edge.
Once a chain is full, every bit at its ``scan_out`` must equal the bit shifted
in one chain length earlier, inverted when the chain's parity is odd. Because
every flop starts unknown, the first known bit at ``scan_out`` also measures
the chain's length, which must equal the netlist's.

Every chain passed. The simulation measured each length equal to the
netlist's, and 18,670 bits were checked (1,166 or 1,167 a chain), none wrong
or unknown::

    chain  netlist measured   bits errors
        0      958      958   1167      0
        7      959      959   1166      0
    shift cycles 2124, bits checked 18670, wrong or unknown bits 0
    SCAN FLUSH PASS

The ring clock was also moved against the core clock, with
``+ring_clock_delay_ps`` at -4,900, -2,500, +2,500 and +4,900 ps. Every bit
was right at each offset, so the lockup latch passes the ring flops' last bit
to the core flops at one bit a cycle whichever clock leads. With zero cell
delay this checks the latch's logic only. Hold on the shift paths is left to
the timing checks.

Reset from unknown
------------------

Every flop and macro word started unknown. ``rst_n`` and ``ring_rst_n`` were
held low for 16 ``ring_clk`` cycles (87 ``clk`` edges at 901 ps), with every
valid input low, every ready input high and ``scan_en`` low, and then
released. The run went on for 400 ``clk`` and 60 ``ring_clk`` cycles of idle
after release. It was made once with the payload inputs low and once with
them unknown.

From the 6th edge of each clock, every output counted as control below must
be 0 or 1 at every falling edge, in reset and after it. The values are
checked too: the ready and valid outputs must be low in reset and until the
4th ``clk`` edge after release, the ready outputs high and the valid outputs
low from that edge on, the AXI attributes at their fixed values, and
``ring_out_valid`` low.

=====================================================  ===========================  ===================================
outputs                                                class                        check
=====================================================  ===========================  ===================================
``slc_miss_ready``, ``slc_victim_ready``,              ready                        known, low in reset, high from
``axi_rready``, ``axi_bready``                                                      edge 4 after release
``slc_fill_valid``, ``axi_arvalid``, ``axi_awvalid``,  valid                        known and low
``axi_wvalid``
``axi_arqos``, ``axi_awqos``                           QoS                          known
``axi_arlen`` to ``axi_arprot``, ``axi_awlen`` to      fixed attributes             known and at the interface's values
``axi_awprot``
``ring_out_valid``, ``ring_out_data``                  ring response                known, valid low
``slc_fill_replay``, ``slc_fill_level``,               fill status                  known whenever ``slc_fill_valid``
``slc_fill_error``, ``slc_fill_target_valid``                                       is high
``axi_wlast``                                          W framing                    known whenever ``axi_wvalid`` is high
fill data, address, way and target fields,             payload                      none
``axi_arid``, ``axi_araddr``, ``axi_aruser``,
``axi_awid``, ``axi_awaddr``, ``axi_awuser``,
``axi_wdata``, ``axi_wstrb``
``scan_out``                                           test                         none
=====================================================  ===========================  ===================================

The interface leaves every fill output but ``slc_fill_valid`` undefined while
that valid is low, ``slc_fill_error`` included, so the fill status is checked
only with the valid. The fill valid and ``axi_wvalid`` stay low in an idle
run, so those two rows are not exercised here. AXI payload is don't-care
while its valid is low. ``scan_out`` is defined in shift only.

Both runs passed, with no unknown and no wrong sample in 481 ``clk`` and 82
``ring_clk`` samples::

    core clock: 487 edges, 87 before release, 481 samples
    ring clock: 88 edges, 16 before release, 82 samples
    unknown samples 0, wrong samples 0
    RESET X PASS

After reset ``slc_fill_level`` and ``slc_fill_error`` stay unknown while the
fill valid is low, as the interface allows, and ``slc_fill_replay``,
``slc_fill_target_valid`` and ``axi_wlast`` are 0. The fill, AXI ID, address,
user, data and strobe outputs stay unknown, apart from the six low address
bits, which are 0.

Negative runs
-------------

Each check was seen to fail on a bad input. ``make scan-flush-broken`` and
``make reset-x-broken`` pass only when their check fails for the reason
planted, so CI can show it. The other rows were run once by hand.

======================================  ==========================================  ==================
bad input                               what reported it                            target
======================================  ==========================================  ==================
chain 7, flop 480 of 959, SI tied low   flush: chain 7 known after 480 shifts,      ``scan-flush-broken``
                                        566 wrong bits
the same copy traced                    script: chain 7 path tied to ``1'b0``       by hand
resets never asserted                   reset: 563 unknown samples, core and ring   ``reset-x-broken``
core reset synchronizer input tied      reset: 481 unknown samples, core only       by hand
high
netlist cut short                       script: the module has no end               by hand
no netlist at ``$(LAYOUT_DIR)``         make: no rule for ``final.v``               by hand
======================================  ==========================================  ==================

The broken flush shows the failure that a cut chain gives::

    chain 7 broken at flop 480 of 959 (mshrs.entries[29].slot[43]$_DFFE_PP_): SI tied low
    ERROR: tb/gate/scan_flush_tb.sv:120: chain 7: scan_out known after 480 shifts, the netlist has 959 flops
    SCAN FLUSH FAIL

With the core reset synchronizer cut, ``axi_rready`` and ``axi_bready`` came
out high, because they follow the synchronizer alone, and the other ready and
valid outputs stayed unknown::

    5.406 ns: unknown core output: ready and valid xxxxxxxx11xxxx, QoS 00xx00xx, attributes 000000011010100011000000000011010100011000

Not checked
-----------

Cell and wire delays were not simulated, so the runs say nothing about setup
or hold on the shift paths or across the lockup latch. Only shift was
simulated. No capture cycle and no test pattern was run. The reset run covers
an idle block only, and the functional reset cases are the RTL testbench's.
