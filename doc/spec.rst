Rottnest-MSHR specification
===========================

Rottnest-MSHR is the miss-status and victim buffer of one slice of a shared
L2 cache in an automotive SoC. The SoC runs eight cores as four lockstep pairs
over a 2 MB L2 in four slices, and the block is instanced once per slice. It
takes misses and dirty victim lines from the slice's tag pipeline, merges
misses to lines already in flight, reads lines from memory and writes victims
back over an AXI4 manager port, and returns each filled line to the slice with
the requesters that wait on it.

Every miss and victim carries a criticality level, level 0 to level 3, where
level 0 (ASIL D) is the most critical and level 3 (QM) the least. Each level
owns its own MSHRs, victim entries, buffer lines and write slots, so traffic
of one level never takes a resource of another. This follows the
partitioned replacement of the shared cache in the ISOLDE *Intermediate
report on foundational IP cores*, section 4.1.2 (Improved L2C-lite), which
partitions the cache to remove interference between tasks.

The block is one flat level in ASAP7 at 1.11 GHz, about 71,000 synthesized
cells (about 81,000 once placed) and 32 SRAM macros. What is seen at the
ports and registers is specified in *Rottnest-MSHR interface*, and that
document wins where the two differ. The review of this plan is kept in
*Rottnest-MSHR design review*.

Sizes
-----

The sizing parameter ``ENTRIES_PER_LEVEL`` (``N``) is 8 and may be set from 4
to 8. The buffer macros hold 32 lines, which caps it at 8.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - at N = 8
     - formula
   * - MSHRs, each with a fill-buffer line
     - 32
     - 4N
   * - victim entries, each with a victim-buffer line
     - 32
     - 4N
   * - targets per MSHR
     - 4
     -
   * - miss queue places per level
     - 2
     -
   * - park and replay registers per level
     - 1 and 1
     -
   * - write slots per level (reset value)
     - 8
     - N
   * - interference counters
     - 16 of 32 bits
     -
   * - fill-buffer and victim-buffer macros
     - 16 and 16
     -

Synthesis of the RTL of commit 1484804 at N = 8 gives 71,204 cells, 15,330
of them flip-flops, with 12,812 um2 of area including the macros (the next
RTL commit changed comments only). The planned size of about 80,000 cells is
met once the placed design adds its port buffers, tie cells, repair buffers
and scan lockup latch. The latest placement of that netlist holds 81,199
cells besides 3,634 tap cells. ``N`` therefore stays 8, and the planned size
is taken as about 71,000 synthesized cells and about 80,000 placed, well
within the 110,000 synthesized cells that sign-off fits.

.. list-table:: Synthesized cells by unit, N = 8
   :header-rows: 1
   :widths: 40 30 30

   * - instance
     - unit
     - cells
   * - ``mshrs``
     - ``mshr_table``
     - 17,373
   * - ``fill_port``
     - ``fill_output``
     - 10,924
   * - top level
     - logic between the units
     - 10,476
   * - ``victims``
     - ``victim_table``
     - 10,295
   * - ``fabric``
     - ``axi_manager``
     - 6,889
   * - ``counters``
     - ``interference_counters``
     - 3,854
   * - ``arbiter``
     - ``fabric_arbiter``
     - 3,050
   * - ``allocation``
     - ``miss_alloc``
     - 2,929
   * - ``victim_buffer``
     - ``victim_path``, with 16 macros
     - 2,709
   * - ``registers``
     - ``ring_regs``
     - 1,499
   * - ``fill_buffer``
     - ``fill_path``, with 16 macros
     - 929
   * - ``node``, ``core_reset``, ``ring_reset``
     - ``ring_node``, ``reset_sync``
     - 277
   * - total
     -
     - 71,204

Of the synthesized cells 83.7% are RVT, 8.9% LVT and 7.3% SLVT.

Data flow
---------

A miss enters its level's queue at the north edge. The allocation stage
compares it with every entry and either merges it into the MSHR of its line,
parks it, hands it back for replay, or allocates an MSHR. The MSHR's read goes
out on AR at the south edge. The two R beats are encoded lane by lane and
written into the fill-buffer macros. The completed fill is read from the 16
macros, corrected, and registered for the fill port at the north edge, with
its targets.

A victim line arrives at the north edge, is captured whole, encoded with its
dirty bits and written into the victim-buffer macros. When it wins the write
channel, it is read in two halves, corrected, and sent as AW and two W beats
at the south edge, with WSTRB from the dirty bits. Its B response frees the
entry and releases any MSHR whose read waited on it.

The line is split into 16 lanes of 32 bits. AXI beat lane ``k`` carries lane
``k`` in beat 0 and lane ``k+8`` in beat 1, and the L2 data array's banks
hold lanes in the order 0, 8, 1, 9 and so on to 7, 15 from west to east. Lane
pair ``k`` (lanes ``k`` and ``k+8``) has its slice pins, its four
macros and its AXI pins in one column of the strip, which is called group
``k``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - unit
     - function
     - storage
   * - ``miss_alloc``
     - miss queues, the one-cycle match and allocation stage, merges, park
       and replay registers, dependencies
     - queues, park and replay registers
   * - ``mshr_table``
     - 4N MSHRs: line address, level, way, dependency, beat state, four
       targets, error flags
     - flip-flops
   * - ``victim_table``
     - 4N victim entries: line address, own and effective level, drain and
       slot state, failure
     - flip-flops
   * - ``fabric_arbiter``
     - grants AR, AW and W, and the fill output by effective level and age,
       write slots
     - age matrices, slot counters
   * - ``fill_path``
     - R beat encode, 16 fill-buffer macros, read, correction
     - 16 macros
   * - ``victim_path``
     - victim capture, encode with dirty bits, 16 victim-buffer macros,
       read, correction, W beats with WSTRB
     - 16 macros
   * - ``fill_output``
     - fill output queue, the registered fill transfer for the allocation
       stage
     - flip-flops
   * - ``axi_manager``
     - AR, AW and W output queues, R beat and B registers, ID and response
       handling
     - flip-flops
   * - ``output_queue``
     - port register with a twin of its valid bit and a set of skid places,
       used by the AR, AW, W and fill output queues
     - flip-flops
   * - ``age_arbiter``
     - pick of the most critical effective level and the oldest request in
       it, for AR and drains
     -
   * - ``secded_encode``, ``secded_decode``
     - (39,32) and (43,36) SEC-DED codecs
     -
   * - ``interference_counters``
     - 4 x 4 saturating counters
     - flip-flops
   * - ``ring_node``, ``ring_regs``
     - register ring node (``ring_clk``), core registers, the crossing
       between them
     - flip-flops
   * - wrappers
     - ``sram_1r1w_32x46``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     -

Pipelines
---------

Cycles count ``clk`` edges. "End of ``n``" is the edge that ends cycle ``n``.

Fill path
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - the last R beat transfers and is registered at the pin
   * - 1
     - its 8 lanes are encoded (39,32) and written to the 8 macros of that
       beat's lanes at the end of 1, and the completed fill requests the fill
       output, whose grant is registered into the read-address copies of
       each group
   * - 2
     - the 16 fill macros are read at the end of 2
   * - 3
     - the 16 lanes are checked and corrected, and the line and its targets
       are registered into the fill output register at the end of 3
   * - 4
     - the fill output register drives the port

Beat 0 is written in the same way at the end of its own cycle 1. With the
slice ready and no older fill waiting, the fill transfers four cycles after
its last beat, against a limit of six. The fill output queue holds the port
register and three skid places. A grant is made only while fewer than four
fills and replays are granted and not yet transferred, which covers the two
read stages, so one grant per cycle goes on while ``slc_fill_ready`` is high
and nothing is lost when it falls. A line is never read and written in one
cycle, because a fill line is written only before its fill is granted and
read only after.

The uncorrectable-lane flag settles late in cycle 3, so the error bits travel
with the line data in the queue's payload, which has no reset, and not with
its reset control bits. For that reason ``slc_fill_error`` is undefined while
``slc_fill_valid`` is low. The transfer at the port frees the MSHR at its own
edge, and the entry and line of a transferred fill are registered for the
allocation stage, which acts on them in the next cycle (see `Allocation
outcomes`_).

Victim capture
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - t
     - the victim transfers, its entry is taken, and the line and mask are
       captured at the end of t
   * - t+1
     - the 16 lanes are encoded (43,36) with their dirty bits and written to
       all 16 victim macros at the end of t+1, while the allocation stage
       compares misses with the captured address
   * - t+2
     - the victim table holds the address, and the victim may request the
       write channel

Drain
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - d
     - the write channel is granted, and the read address is registered
   * - d+1
     - lanes 0 to 7 are read
   * - d+2
     - beat 0 is corrected, and lanes 8 to 15 are read
   * - d+3
     - AW and W beat 0 are on the port
   * - d+4
     - W beat 1 is on the port

The W queue holds the port register and four skid places, five beats in
all, and the AW queue the port register and two skid places. A drain is
granted only while at most three beats are granted and not yet accepted at
the port, so that both of its beats have room, and never in the cycle after
another drain grant, because a drain reads the victim macros for two cycles.
AW leaves its queue only together with its first W beat, so AW is presented
with that beat and the two beats of a write stay together. With
``axi_awready`` and ``axi_wready`` high, one writeback leaves every two
cycles.

Match and allocation
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - a-1
     - the miss is chosen from the queues' next state and loaded into the
       stage register at the end of a-1
   * - a
     - its address is broadcast to 4N MSHRs, 4N victim entries, the victim in
       capture and the sticky error address, the outcome is decided with
       free vectors taken from the tables' next state, and the tables are
       written at the end of a
   * - a+1
     - the next miss is compared against the updated tables, with no bypass

The free-entry and free-target vectors for cycle ``a+1`` are computed in
cycle ``a`` from the next state, this cycle's pick included, so back-to-back
allocations or merges with one entry or one target left are exact.

AR
~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - a
     - the MSHR is allocated (or its dependency clears at a B response)
   * - a+1
     - the MSHR is eligible, the AR arbiter grants it, and the winner is
       registered at the end of a+1
   * - a+2
     - the registered winner marks the MSHR issued, its line and requester
       are read from the table, and the AR port register is loaded at the
       end of a+2
   * - a+3
     - AR is on the port until ``axi_arready``

The winner is registered to keep the table read off the arbitration, and the
MSHR granted in a+1 is masked from the arbiter in a+2 while its state
catches up. The AR queue holds the port register and two skid places, and
grants stop while three ARs are granted and not yet accepted at the port.
With ``axi_arready`` high, one AR leaves every cycle. A miss that transfers
in cycle ``t`` into an idle block is compared in ``t+1`` and has its AR on
the port in ``t+4``.

Pin registers and their twins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output is driven from a register. Where the block's own logic needs
the value of a pin register, it reads a twin register loaded with the same
next value, so that the pin register drives only its pin and the output
budget is not spent on internal load.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - pin register
     - twin, read inside the block
   * - ``slc_miss_ready[L]``
     - ``ready_held`` of level ``L`` in ``miss_alloc``
   * - ``slc_victim_ready[L]``
     - ``offer_valid`` of level ``L`` in ``victim_table``
   * - valid bit of each output queue (``axi_arvalid``, ``axi_awvalid``,
       ``axi_wvalid``, ``slc_fill_valid``)
     - ``out_held`` in ``output_queue``
   * - line, level, entry and replay bit of the fill at the port
     - ``held_line``, ``held_level``, ``held_entry``, ``held_replay`` in
       ``fill_output``

A twin holds the same value as its pin register in every cycle. Synthesis
would normally merge the two, so its script keeps every register and merges
none. That setting is there so that the register-level comparison with the
RTL at sign-off pairs every flop, and it also keeps each twin apart from its
pin register.

Ring access
~~~~~~~~~~~

The ring runs at 200 MHz. A core register access crosses to ``clk`` and back
through a four-phase request and acknowledge handshake, each level passing a
two-flop synchronizer, with address and data held stable.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``ring_clk``
     - step
   * - h
     - a request header with hop 0 arrives and is taken
   * - h+1
     - its data word arrives
   * - h+2
     - a ring register is read or written, or the request to the core
       domain is raised
   * - h+4
     - a ring register's response header is on ``ring_out``, and its data
       word at h+5
   * - core side
     - the request is seen after two ``clk`` flops, the register is
       accessed (a counter read takes its snapshot), and the acknowledge is
       raised with the data and status held
   * - ring side
     - the acknowledge is seen after two ``ring_clk`` flops, the request
       falls, and the node waits for the acknowledge to fall before it sends
       the response header and data word

A core register access puts its response header on ``ring_out`` at most 9
``ring_clk`` cycles after the data word in simulation with ``clk`` at 901 ps,
within the 16 that the interface allows. The handshake returns to low before
the response leaves, so the controller never sees a response while the core
side still holds its acknowledge. While the node sees the core domain in
reset, it answers every access to an address from 0x10 up with status 1, with
the timing of a ring register, whether or not the register exists. The node
follows the core domain's synchronized reset, not ``rst_n`` itself, so that a
request is never raised to a core side that is still held, and the core side
acts only on a request that rises after its reset.

Allocation outcomes
-------------------

Each level has a queue of two misses with a registered ready bit, and one park
register and one replay register. The stage takes one miss per cycle, the most
critical level first, and skips a blocked level. The outcomes, first match
first, are listed in *Rottnest-MSHR interface* (Allocation and match). In
short, an open MSHR with a free target takes a merge. A closed or full MSHR
sends the miss to the park register, else to the replay register, else blocks
the level. A miss with no MSHR hit allocates in its own level, with a
dependency on a pending victim of its line. A level with no free MSHR is
blocked until one frees.

Merges close the cycle after the fill is granted. When a fill transfers, the
park registers waiting on it and every queued miss of its line, including
one that transfers at the port in that cycle, are sent for replay, and the
slice withdraws its unaccepted misses of the line from the next cycle. A line
never has two MSHRs and is never fetched twice while a miss of it waits.

The fill transfer reaches the allocation stage one cycle late. Deciding the
replays in the transfer cycle itself took ``slc_fill_ready`` through about 20
stages into the stage register and missed the clock at placement, so the
port's ready now reaches only registers, such as those of the fill output
queue, the registered transfer and the MSHR valid bits. The MSHR still frees
at the transfer edge. A miss at the stage in the transfer cycle sees the MSHR
as closed and parks, goes to the replay register or blocks its level. In the
next cycle the stage compares its miss with the registered line of the
transfer and sends a match to the replay register, and every queued miss of
the line is marked from the same registered event. A blocked level is offered
to the stage again in every cycle in which the port presents the fill or
replay that it waits for, since the stage cannot see whether the slice takes
it, unless its miss is at the stage in that cycle. If the slice does not, the
miss stays and the level blocks again.

A victim is allocated on arrival into a free entry that its level's ready bit
promises. Victims never queue, because a queued victim could be overtaken by
a miss of its own line that would read the old data from memory.

Effective levels and the arbiter
--------------------------------

Priority inheritance keeps lower-level traffic from holding up a level-0
request for long.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - object
     - effective level, the most critical of
     - used for
   * - MSHR
     - its own level and the levels of every miss that hit it at the
       allocation stage, merged, parked, replayed or held at a queue head
       (kept until it frees)
     - AR order, ARQOS, counter charges
   * - victim
     - its own level and the effective levels of the MSHRs waiting on it,
       one cycle late
     - AW and W order, AWQOS

The arbiter grants three resources each cycle. AR goes to the most critical
effective level first and the oldest allocation within it, by an age matrix.
The write channel goes the same way among victims that are eligible. The fill
output takes completed fills first, oldest completion first, and then
replays by level, most critical first, and within a level the park register
before the replay register.
Fills go ahead of replays so that replays of a popular line cannot push a
fill past its latency limit.

Each level owns write slots, from 1 to ``N`` over the ring and ``N`` after
reset. A write holds a slot of its own level from its drain grant to its B
response, whatever its effective level. A victim is eligible when its own
level has a free slot, or when its effective level is more critical than its
own. An inherited victim therefore issues even when its own level's slots
are all in use, keeping its inherited AWQOS and W priority, and never takes
a slot of the level it inherited from.

Each level's slot-free flag is a register loaded from the next slot count,
so a victim's eligibility starts from a flop rather than from a compare of
the count with ``WRITE_SLOTS``. The count follows the registered grant,
which is safe because drains are never granted in consecutive cycles, and
both outcomes of a B response in the cycle are prepared so that the late
response only picks one. A victim waiting for a slot can be granted from the
second cycle after the B response transfers at the port. Whether a victim
has inherited a more critical level is registered in the same way.

AxQOS carries 3 minus the effective level, so a larger value is more urgent,
and AxUSER carries the requester ID. In the ISOLDE report the AXI traffic sniffer
(section 4.2.2) carries the initiator's identity in the four QoS bits, and
the Context-Aware BUS (section 4.2.3) carries context on the AXI user bits.
This block carries the requester on the user bits, as the latter does, so
that the identity survives the cache, and keeps the QoS bits for the level,
which the fabric's arbitration needs.

A level-0 request loses at most 4 cycles to lower-level traffic while the
fabric and the slice are ready. On the write channel the bound comes from AW
being issued only when its beats can follow at once, so a level-0 write waits
behind at most one lower-level write of two beats.

Interference counters
---------------------

The counters follow the contention monitor of the ISOLDE report, section 4.2.2 (AXI
traffic sniffer), which blames the head of a queue for the delay of the
requests behind it. Counter ``C[w][h]`` counts cycles in which a request of
effective level ``w`` waited at a resource that a request of effective level
``h`` held or won. The four resources are the allocation stage, AR, the
write channel and the fill output, so one counter can gain up to 4 per cycle.
The rule in full, with freeze and clear, is in *Rottnest-MSHR interface*
(Interference counters).

Errors and error injection
--------------------------

Fill lanes use a (39,32) SEC-DED Hamming code and victim lanes a (43,36)
code over the dirty bits and the data. Fill writes and victim drains use 8
codecs each, and fill reads and victim captures 16.

An R error response or an uncorrectable fill lane flags the fill as a data
error. A victim fails on a B error response or an uncorrectable lane at drain,
whose WSTRB bits are then cleared so that memory keeps its old bytes. A failed
victim releases its waiting MSHRs with the writeback error, and is recorded in
the sticky error register (kind, level and line address), or is held in its
entry until the register is free. Misses of the recorded line, and of held
failed victims, are flagged as writeback errors until software clears the
register, so a detected loss never turns into a clean fill. The
error-injection register corrupts one or two bits of the next fill or victim
code word of lane 0, so that the safety mechanism can be tested in the field
and by the testbench. From release 1.1 a single flip planted so is counted
when its word is read (see `Corrected-error report`_).

Corrected-error report
~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 every corrected code word is reported, because a bit stuck
in a macro would otherwise be corrected silently on every read until a
second flip in the same word makes it uncorrectable. Two counts and a record
of the first correction let software count corrections and find the cell.
The registers are ``CORR_FILL``, ``CORR_VICTIM`` and ``CORR_FIRST`` in
*Rottnest-MSHR interface* (Registers). Release 1.0 has none of them and reads
revision 1 in ``ID``.

A code word is corrected when the decoder finds an odd overall parity and a
syndrome of a single flip (a data bit, a check bit or the parity bit). A word
flagged uncorrectable is not counted. The 16 lanes are spread over about
375 um, so each lane's flag is registered next to its lane, from the group's
own copy of the read timing. The flags of each buffer are then summed, and
the sum, the lowest flagged lane and the buffer line are registered before
they reach the counts at the west end:

.. list-table::
   :header-rows: 1
   :widths: 24 28 24 24

   * - read
     - flags registered
     - sum registered
     - counted
   * - fill, granted in cycle 1
     - end of 3 (16 lanes)
     - end of 4
     - end of 5
   * - drain, granted in cycle ``d``
     - end of ``d+2`` (lanes 0 to 7), end of ``d+3`` (lanes 8 to 15)
     - end of ``d+3`` and ``d+4``
     - end of ``d+4`` and ``d+5``

A count adds every flagged lane of the cycle, so a fill read can add up to 16
and a drain beat up to 8, and it stops at 65,535. A write to a count clears
what was counted before its cycle, and the lanes flagged in that cycle are
counted after the clear, so no correction is lost and none is counted twice.
``CORR_FIRST`` loads while it is empty, or in the cycle of a write to it,
from the sums of that cycle: a fill ahead of a drain, and the
lowest-numbered lane. It then holds until software writes it. The buffer line
that it records travels with the flags, because the read address copies may
take the next read in the meantime.

The counts and the record reset with the core domain and keep their values
through a ring reset. Their flops are in the scan chains like any other core
flop.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - period
     - use
   * - ``clk``
     - 901 ps
     - core domain, and both clocks of every macro through its own gates
   * - ``ring_clk``
     - 5 ns, asynchronous
     - ring node at the west end
   * - both, scan shift
     - 10 ns
     - mode ``shift``

Every flip-flop has a synchronous reset or none, because the ASAP7 scan
flops have no asynchronous reset. Each reset input passes a ``reset_sync`` of
its domain (two synchronizing flops and a registered stage), so a reset must
last at least 4 running clock edges, and the first transfer is accepted at
the 4th edge after release. A core reset alone clears the whole core domain,
with the slice and the fabric, and sets ``STATUS.core_reset_seen`` so that a
reset of any length is seen. A ring reset alone clears only the ring node.
The exact rules are in *Rottnest-MSHR interface* (Resets).

The only crossings are the reset of the core domain into the ring node and
the request and acknowledge levels of the register handshake, each through
``sync_2ff``. The data of the handshake is sampled only after its level has
been synchronized and is held stable until then. The node's synchronizer can
show an acknowledge for up to two ``ring_clk`` periods after it falls, and the
node may capture the answer word under it. After a core reset, a request that
is still raised is therefore answered from the 16th ``clk`` cycle out of
reset, at least 19 cycles (17.1 ns) after the acknowledge fell, and not
earlier. The wait assumes ``ring_clk`` at 200 MHz and ``clk`` at 1.11 GHz, as
specified.

Scan has 16 chains, balanced by length (970 of the 15,520 flops each in
``route-11``) and stitched by location after a first placement. The
ring-domain flops lead chain 0 behind a lockup latch. Clock gates are
``clock_gate`` instances, with ``scan_en`` on the test enable, on the wide
registers: the places of the output queues and the miss queues, the stage,
park and replay registers, the R beat register, the victim capture
registers, the table entries and the registered fill at the port (108
gates), and the read and write clocks of every macro (64 gates). No gate
enable depends on a ready input in the same cycle: a skid place of an output queue is written on
every push at its tail, and the output register's payload gate opens on a
possible load, with the ready input selecting new or held data behind it.
Two valid inputs do reach gate enables in the same cycle, ``axi_rvalid`` at
the R beat register and ``slc_victim_valid`` at the victim capture
registers, within their port budgets.
The ring flops' part of chain 0, like the end of every chain, never ends on
a synchronizer's first stage.

Memories
--------

All 32 macros are ``fakeregfile_32x46`` of the ASAP7 platform, 1R1W with 32
words of 46 bits, 6.08 x 16.8 um, with every signal pin on the west edge on
M4 and supplies as 11 horizontal M4 stripes per net. They are reached only
through ``sram_1r1w_32x46``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - buffer
     - bits used
     - live inputs
     - word
   * - fill
     - 39 of 46
     - 51
     - 32 data and 7 check bits
   * - victim
     - 43 of 46
     - 55
     - 32 data, 4 dirty and 7 check bits

Each macro's read clock and write clock pass their own clock gate in
``sram_1r1w_32x46``, enabled by the macro's read enable and write enable,
so that a macro is clocked only in a cycle that reads or writes it. The
macro reads and writes only with its enable high and holds its read data
otherwise, so the gates change no stored or read value. Scan shift opens
both gates through the test enable. The macro's Liberty view charges
1.345 pJ on every edge of each clock pin, and with free-running clocks the
32 macros took 234.8 of the block's 256.2 mW at SS in the workload (the
fourth whole sign-off run). With the gates a macro's clock pins toggle in
about 44% of the workload's cycles, and the macros take 125.5 of 145.8 mW
(``signoff-05``).

Unused write bits are tied low and ``wmask_in`` is tied high. The platform's
simulation model has unusable ports, so the project keeps its own behavioural
model, ``model/fakeregfile_32x46.v``, with write-mask semantics. Its Liberty
view is typical only (218 ps clock to output, 50 ps setup and hold), so
sign-off adds a 10% derate, and every figure that rests on it is an
estimate.

Floorplan
---------

The block is a strip of about 6:1 whose long edges face the L2 data array
(north) and the mesh stop (south). The floorplan script sizes the outline
from the synthesized netlist at 62% starting utilization, counting the
macros and each flip-flop at the area of the scan flop that replaces it
after the floorplan, and rounds it to whole rows and sites. The outline was
frozen at RTL freeze (RTL of ``2ff03d7``), when its rows and sites were
entered in the flow's settings, so that later netlists keep it. The figures
below come from the frozen netlist of 70,856 cells.

.. list-table:: Outline
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - cell area, flip-flops as scan flops
     - 11,347.5 um2
   * - macro area, 32 x 6.08 x 16.8 um
     - 3,268.6 um2
   * - core area at 62%, (11,347.5 + 3,268.6) / 0.62
     - 23,574 um2
   * - height at 6:1, sqrt(23,574 / 6) = 62.68 um, rounded up to rows of
       0.27 um
     - 62.91 um (233 rows)
   * - width, 23,574 / 62.91 = 374.73 um, rounded up to sites of 0.054 um
     - 374.76 um (6,940 sites)
   * - core area
     - 23,576.2 um2
   * - die, with a 1.08 um margin on every side
     - 376.92 x 65.07 um
   * - die area
     - 24,526.2 um2
   * - utilization of that core
     - 62.0%, 66.1% after placement and 70.8% routed (``route-11``)

The plan's estimate was 8,600 um2 of cells, with 12,000 flip-flops. The
flip-flop count came out at 15,330, and the cell area at 9,544 um2 before the
scan flops. The first placements, on the netlist before the last control
changes, had 229 rows of 6,817 sites, and the layouts up to the first whole
sign-off run had 232 rows of 6,936 sites.

Macro groups
~~~~~~~~~~~~

Each group is a 2 x 2 block of macros under its bank pair, on the strip's
centre line. The two fill macros form the west column (R0, pins facing west)
and the two victim macros the east column (MY, pins facing east), abutted.
The macros stay unrotated so that their M4 supply stripes run across the M5
straps and connect. Blocks are placed on a grid of 2.16 um, which is 8 rows
and 45 M4 tracks, so the lower macro's pins lie on M4 tracks. The upper
macro is abutted to the lower one. Its edge is then off the row grid, but
16.8 um is 350 M4 tracks, so its pins lie on tracks too.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - block width, 2 x 6.08 um
     - 12.16 um
   * - block height, 2 x 16.8 um
     - 33.60 um
   * - lower macro, centred and rounded to the 2.16 um grid
     - y = 15.12 um
   * - rows north of the block, less a 2 um halo
     - 13.00 um
   * - rows south of the block, less a 2 um halo
     - 12.04 um

A group's fill logic (one encoder, two decoders, read-address copies) sits in
the channel west of its block and its victim logic (two encoders, one
decoder) in the channel east of it. Its slice-side registers (fill output and
skid lanes, victim capture lanes) lie in the rows to the north and its AXI
registers (R beat lanes, W buffer lanes) in the rows to the south. Every
block has a channel of at least 14 um on each side, so two neighbouring
blocks are 28 um apart. No row and no cell lies within the 2 um halo of a
macro. One side of a group's datapath is about 80 um2 of cells, which at 62%
takes 3.8 um of its channel. The rest carries the escape of the two macros'
pins (about 100 live pins each, leaving on M4 and turning onto M3 and M5),
hold cells and overflow of the match cluster.

.. list-table:: Along the strip
   :header-rows: 1
   :widths: 50 50

   * - item
     - width
   * - group pitch, 12.16 + 2 x 14 um, rounded up to sites
     - 40.176 um
   * - groups 0 to 3 from the west edge and 4 to 7 from the east edge, 8 x
       40.176 um
     - 321.41 um
   * - centre column, 374.976 - 321.41
     - 53.57 um

The match cluster (``miss_alloc``, both tables, the arbiter and the
counters) holds about half of the cells. It takes the centre column between
groups 3 and 4 and the free rows of groups 2 to 5, about half of the strip.
The farthest comparator is then about 90 um from the stage register at the
centre. Register copies near each group drive its macro controls. The AXI
manager's control sits south of the centre, and the ring node and scan logic
at the west end.

Pins
~~~~

Slice ports are on the north edge in the data array's bank order, AXI on the
south edge with lane ``k`` under group ``k``, ring and scan on the west edge,
and ``clk`` and ``rst_n`` at mid-south. Pins on the long edges use M5 (pitch
0.048 um) and those on the west edge M4 (pitch 0.048 um), both from the
platform's technology LEF.

.. list-table:: Pin count
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - edge
     - lane pins
     - other pins
     - total
     - length at 0.144 um (3 tracks)
   * - north
     - 1,088 (136 per group)
     - 261
     - 1,349
     - 194.3 um of 374.98 um
   * - south
     - 544 (68 per group)
     - 184
     - 728
     - 104.8 um of 374.98 um
   * - west
     -
     - 69
     - 69
     - 9.9 um of 62.64 um

The north lane pins are fill data, victim data and mask (64 + 64 + 8 per
group), and the other pins are the miss request (71) and the control of the
fill output (141) and victim input (49). Each group's 136 lane pins take
19.6 um of the 40.18 um group pitch, centred over its block, and the 261
control pins take 37.6 um at the middle of the edge, within the centre
column. Every pin keeps two free M5 tracks to its neighbours.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7 (clocks on M4 to M7) over the cells' M1
pins, and M8 and M9 carry only power. The grid below is the one the power
grid script builds. Each pitch is that of a VDD and VSS pair.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - straps
     - width
     - pitch
     - joined to
   * - M1 and M2 rails on the row edges
     - 0.018 um
     - 0.54 um
     - M5 by via stacks
   * - M5 over the cells
     - 0.12 um
     - 5.4 um
     - M6
   * - M6 over the cells
     - 0.16 um
     - 5.4 um
     - M7
   * - M7
     - 0.544 um
     - 13.5 um
     - M8
   * - M8
     - 1.6 um
     - 6.75 um
     - M9
   * - M9, with the block's supply pins
     - 1.6 um
     - 13.5 um
     -
   * - M5 over each macro
     - 0.12 um
     - 1.08 um
     - the macro's M4 stripes and M6

The block is fed at its M9 straps. With M8 every 13.5 um and M9 every
27 um, a macro's current ran up to 13 um along one M8 strap to reach M9,
which made 22 of the 34.5 mV of drop at the worst macro in the fourth whole
sign-off run, so both pitches were halved.

M6 and M8 both run horizontally, so the M7 straps join them. The macro grid
has no halo, because the halos of two abutted macros overlap and would cut
the straps next to their common edge. The via arrays from M6 up have their
cut pitch set by hand, since the default arrays break the kit's cut spacing.

The static drop limit is 2.5% of 0.63 V at SS, 15.75 mV on each rail, with
1.2 mW for each SRAM (an estimate, because the macros have no power model).
Sign-off judges the block alone, fed from ideal supplies at its M9 pins,
against the whole 2.5%. The drop of the top's grid down to those pins adds
to the block's, so the top must hold its own share to what the block leaves
(1.73% at ``signoff-07``). Each macro draws 1.2 mW / 0.63 V = 1.9 mA, 61 mA for all 32. With M5
straps over a macro at 1.08 um pitch (5 per net), each net reaches the 11
stripes through 55 cuts, about 35 uA per cut.

Sign-off judges each macro at its Liberty view's internal power plus
the limits' 1.2 mW, and draws a macro's current at its centre. The drop is
judged by its ir check at SS on the routed block.

.. list-table:: Static drop at SS in sign-off
   :header-rows: 1
   :widths: 40 20 20 20

   * - layout
     - power
     - VDD
     - VSS
   * - ``route-06``, macro clocks free, M8 every 13.5 um, M9 every 27 um
       (``signoff-04``)
     - 256.2 mW
     - 5.48%
     - 5.71%
   * - ``route-07``, macro clocks gated (``signoff-05``)
     - 145.8 mW
     - 2.93%
     - 3.06%
   * - ``route-08``, M8 every 6.75 um and M9 every 13.5 um as well
       (``signoff-06``)
     - 145.9 mW
     - 0.77%
     - 0.76%
   * - ``route-09``, hold margin 16 ps, release 1.0 (``signoff-07``)
     - 146.2 mW
     - 0.77%
     - 0.76%

Clock tree
~~~~~~~~~~

``clk`` enters at mid-south and climbs to a trunk along the strip's centre
line, routed on M6 and M7 over the blocks with a buffer in every channel. The
trunk is balanced east and west and taps each group and the match cluster,
whose local trees drive the flops.

Each macro's ``rclk`` and ``wclk`` come from a clock gate of their own (see
Memories). Both gates of a macro hang on a chain of buffers from the trunk
spine ahead of the group's tap, and the flow lengthens or shortens each
chain until the macro's clock pins lie within 12 ps of the median register
latency. Hung on a leaf net of the register tree, the two 25 fF clock pins
made that leaf up to 500 ps late. On the tap itself, the X1 gates clocked
their macros 40 to 51 ps after the median register, so the flow gives the
macro gates the ICGx4 cell of the LVT library and starts them one trunk
level higher.

.. list-table:: Insertion delay at SS
   :header-rows: 1
   :widths: 60 40

   * - part
     - estimate
   * - root and climb to the centre line
     - 40 ps
   * - trunk to the end groups, about 170 um in 5 stages
     - 175 ps
   * - clock gate
     - 50 ps
   * - local tree, 3 levels
     - 110 ps
   * - total, against a limit of 380 ps
     - 375 ps

.. list-table:: Skew over flops and the 64 macro clock pins
   :header-rows: 1
   :widths: 60 40

   * - part
     - estimate
   * - trunk taps
     - 10 ps
   * - local trees
     - 30 ps
   * - 5% OCV on about 320 ps of path below the root
     - 16 ps
   * - total, against a limit of 60 ps
     - 56 ps

The fake macro model has no internal clock latency, so the macros' clock pins
count as leaves. The clock latency at each port register is handed to the
slice owner for balancing.

The macro chains are balanced on placement wires, and routing adds more
delay to the register tree than to the chains. After routing, a stage of its
own (``flow/eco.tcl``) therefore takes the gate of every macro clock pin that
arrives more than 57 ps before the latest register from the LVT to the RVT
``ICGx4``, which has the same footprint and pins, so the routes stand. Only
those gates change, because a later macro clock takes hold slack from the
macro's inputs. In ``route-10``, which ended at routing, the macro clock pins
arrived from 316.4 ps and the registers at 321.5 to 377.7 ps, a skew of
61.2 ps. ``route-11`` is that database with the stage, which changed 16
gates: on its extracted wires at SS the clock report gives 377.7 ps of
insertion delay and 57.0 ps of skew over 15,510 flop and macro clock pins,
with the earliest at 320.7 ps. The stage took the flow's hold at FF from
+11.2 to +9.0 ps, against the 8.9 ps that the top's 6 ps and the difference
between the flow and sign-off need (see `Hold`_).

Budgets
-------

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - corner
     - SS, 0.63 V, 100 C, with 5% OCV, and hold also at FF
   * - period
     - 901 ps, 27 ps setup and 8 ps hold uncertainty
   * - slice, AXI and ring ports outside
     - 360 ps, 450 ps, 2.5 ns
   * - SLVT share
     - at most 28% of cells
   * - insertion delay and skew
     - at most 380 ps and 60 ps
   * - hold buffers
     - under 7% of cell area
   * - static drop
     - 2.5% per rail at SS

Port paths
~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay does not eat them, but every port register must sit close to
that mean. Every port is registered at the pin. Flop figures are the ASAP7
scan flop at SS (about 90 ps clock to output and 35 ps setup), and the
logic estimates carry the 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 18

   * - path
     - inside budget
     - use
     - margin
   * - slice input to register, 901 - 360 - 27 - 35
     - 479 ps
     - ``slc_fill_ready`` to the clock-gate enables of the fill output
       and skid lanes along the whole strip, about 300 ps
     - 179 ps
   * - register to slice output, 901 - 360 - 27
     - 514 ps
     - clock to output and wire to the pin, about 140 ps
     - 374 ps
   * - AXI input to register, 901 - 450 - 27 - 35
     - 389 ps
     - ``axi_wready`` to the clock-gate enables of the W buffer lanes
       along the strip, about 300 ps
     - 89 ps
   * - register to AXI output, 901 - 450 - 27
     - 424 ps
     - about 140 ps
     - 284 ps

The ready inputs are the tightest port paths, because each reaches every
group from one pin.

Core paths
~~~~~~~~~~

.. list-table:: Fill read stage (cycle 3)
   :header-rows: 1
   :widths: 60 40

   * - part
     - figure
   * - macro clock to output, 218 ps typical plus 10% derate
     - 240 ps
   * - wire from the macro pins to the decoder in the channel
     - 40 ps
   * - syndrome, decode and correction
     - under 350 ps
   * - output and skid select, wire to the north rows
     - 40 ps
   * - setup, setup uncertainty, skew
     - 35 + 27 + 60 ps
   * - total, against 901 ps
     - 792 ps, leaving 109 ps

.. list-table:: Match stage (cycle a), estimate
   :header-rows: 1
   :widths: 60 40

   * - part
     - figure
   * - clock to output of the stage register
     - 90 ps
   * - address broadcast to 64 comparators within 90 um
     - 150 ps
   * - 38-bit compare
     - 110 ps
   * - hit vectors back to the centre
     - 60 ps
   * - outcome and entry select, with precomputed free vectors
     - 150 ps
   * - table write enables out to the entries
     - 150 ps
   * - setup and uncertainty
     - 62 ps
   * - total, against 901 ps
     - 772 ps, leaving 129 ps

Hold
~~~~

Hold buffers must stay under 7% of cell area, about 930 um2 of the
13,314 um2 of standard cells in ``route-11``, where 8,731 hold buffers take
549.3 um2 (4.13%).
The budget is split between the macro inputs, the scan shift paths and the
ports. Hold repair may use the HB1xp67 to HB4xp67 delay cells, which the
platform's default list bars, because buffers alone would exceed the limit.

.. list-table::
   :header-rows: 1
   :widths: 28 24 28 20

   * - share
     - count
     - cells each
     - area
   * - macro inputs, about 50 ps at FF
     - 1,696 (16 x 51 + 16 x 55)
     - HB4xp67 and HB1xp67, 0.160 um2
     - 272 um2
   * - scan shift links
     - about 3,100 of 15,330
     - HB1xp67, 0.058 um2
     - 178 um2
   * - input ports
     - 965 bits
     - HB1xp67, 0.058 um2
     - 56 um2
   * - total
     -
     -
     - 506 um2, 4.2%

With BUFx2 alone and the macro clocks on their own branches, the macro inputs
need about 110 ps each, which brings the total to about 9% of cell area.

Hold repair in the flow aims at 16 ps at FF rather than zero. The block is
instanced four times and timed flat at the top, where hold inside a block
reads 4 to 6 ps worse than in the block alone, so sign-off must leave at
least +6 ps at FF.

.. list-table:: Hold margin of the flow
   :header-rows: 1
   :widths: 60 40

   * - part
     - figure
   * - hold at FF that sign-off must leave for the top
     - 6.0 ps
   * - flow's extraction against sign-off's at FF, worst of ``route-06``
       (+6.1 ps against +3.2 ps) and ``route-08`` (+8.2 ps against +5.8 ps)
     - 2.9 ps
   * - loss from the repair on global routes to detailed routing, worst of
       ``route-06`` (+8.5 to +6.1 ps) and ``route-08`` (+12.0 to +8.2 ps)
     - 3.8 ps
   * - spread between runs
     - 3.3 ps
   * - margin
     - 16 ps

A margin of 12 ps left +5.8 ps at sign-off (``route-08``).

Protocol models
---------------

The ordering rules are checked in two Murphi models, ``model/messages.m`` and
``model/pipeline.m``, which ``make model`` runs outside CI with a limit of
five minutes each. Both use the smallest size at which requests collide: two
lines, two levels, one MSHR and one victim entry per level, two targets,
queues of two and an output stage of two. The pipeline model needs four
requesters, because a queue head blocked on a full replay register takes
four misses to one line (two targets, the park register and the replay
register).

The message model lets the slice, the block and memory exchange messages one
atomic step at a time, and treats a message that a state does not expect as
an error. The pipeline model steps the allocation stage and its tables cycle
by cycle, with every table and only the stalls and bypasses of this plan.
Both check ownership (one MSHR and one pending victim per line, no MSHR for a
line that the slice holds), data (no read of a line while its victim is
pending, and every fill returns the newest data), order (every accepted miss
is held exactly once, and a parked miss waits on a live MSHR) and deadlock
(the block drains to idle).

.. list-table:: Results
   :header-rows: 1
   :widths: 14 44 14 10 18

   * - model
     - size
     - states
     - time
     - result
   * - messages
     - 1 entry per level, 3 requesters, data versions 0 to 2
     - 1,483,946
     - 48 s
     - pass
   * - messages
     - 2 entries per level, otherwise as above
     - 5,704,212
     - 315 s
     - pass, over the limit, so ``make model`` runs 1 entry
   * - pipeline
     - 1 entry per level, 4 requesters, data versions 0 to 1
     - 572,781
     - 108 s
     - pass, drain within 40 cycles

No counterexample was found against the rules of this specification. Times
are those of ``make model`` on 4 threads. The pipeline model also passes with
a drain limit of 12 cycles and fails at 8, so at this size the block empties
in 9 to 11 cycles once no new request arrives. Each model has switches, off
by default, that put back a fault, and ``make model-switches`` runs each and
expects its named failure. The lengths move by a few steps between runs,
because four threads share the search.

.. list-table:: Faults put back
   :header-rows: 1
   :widths: 14 40 32 14

   * - model
     - fault
     - fails with
     - length
   * - messages
     - victims wait in a queue that the match does not see (R1)
     - AR issued while a victim of the line is pending
     - 17 steps
   * - messages
     - the slice keeps a miss up after accepting its line's fill (S1)
     - an MSHR for a line that the slice holds
     - 11 steps
   * - pipeline
     - victims queue and drain only when the stage is idle (R1)
     - AR issued while a victim of the line is pending
     - 9 cycles and a store
   * - pipeline
     - free vectors registered from the current state (R4)
     - a target given twice
     - 3 cycles
   * - pipeline
     - the target list copied into the fill output at the grant
     - a merged miss lost
     - 6 to 9 cycles

The models settled these points, which the interface states:

* A miss merged in the cycle of its MSHR's fill grant belongs to that fill.
  The target list is therefore taken with the line in fill cycle 3, not at
  the grant.
* A miss that meets its line's fill transfer at the stage, while its level's
  replay register is taken, stays at the queue head marked for replay, and
  its level is blocked until the register empties. In the model the miss
  meets the transfer in its own cycle. In the RTL it meets it in the cycle
  after, because the transfer is registered (see `Allocation outcomes`_).
* A park or replay register, or an MSHR, counts as free only if it is free
  at the start of the cycle, so one freed in a cycle is not refilled in it.
  A blocked level is released from the next state.
* The slice keeps a dirty line until its victim has transferred. A miss of
  the line may transfer in the victim's own cycle, because it reaches the
  stage a cycle later, when the victim is in capture. A bypass from the port
  to the stage would have to compare the victim at the port too.
* A dependency released by a B response in cycle ``t`` gives an AR at
  ``t+1`` at the earliest, so a victim that retires in the cycle of a miss's
  allocation can be left out of the compare.

The message model has no cycles, takes any arbiter order, and leaves out
write slots, errors, the sticky error register, resets, counters and the
ring. It treats a victim that hits a pending victim or an MSHR as an error, so
the outcome of that slice protocol violation is not exercised. The pipeline
model collapses the fill read (cycles 2 and 3) and the drain into one cycle
each, keeps ``axi_arready`` high, computes the victim's effective level in the
same cycle instead of a cycle late, and leaves out write slots (one entry per
level always has its own slot), errors, the sticky compare, resets and
counters. These parts are covered by the testbench alone. Each fault above
becomes a directed case (``model_<name>``).

The pipeline model applies a fill transfer to the stage, the queues and the
park registers in the transfer cycle, as the plan first had it. The RTL
applies it one cycle later, and that timing has not been model-checked. The
testbench covers it with ``s1_fill_race``, ``model_miss_at_fill_transfer``
and ``model_replay_register_full``.

Verification plan
-----------------

The specification and a reference model come before the RTL. The self-checking
testbench is written from *Rottnest-MSHR interface* by someone other than the
RTL's author, with a scoreboard model of the block. Every run prints the
figures of *Rottnest-MSHR interface* (Measured figures) that apply to it.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 30 70

   * - run
     - purpose
   * - ``+test=workload``
     - sustained fill and writeback rates, activity for power
   * - ``+test=merge``
     - merges, parking, replays, merge window, fifth miss
   * - ``+test=dependency``
     - writeback dependencies, victim in capture, inheritance
   * - ``+test=level0``
     - level isolation, level-0 bound under saturating lower-level traffic
   * - ``+test=errors``
     - R and B error responses, single and double injection on both
       buffers, sticky register
   * - ``+test=backpressure +seed=3``
     - random back-pressure on every ready
   * - ``+test=core_reset``
     - core reset alone in mid-traffic, a transfer in the first cycle after
   * - ``+test=ring_reset``
     - ring reset alone in mid-traffic, an access in the first cycle after
   * - ``+test=ring``
     - configuration, write slots, counters, snapshot
   * - ``+test=latency``
     - fill latency with competing replays
   * - ``+test=random +seed=1``, ``+test=random +seed=15``
     - long random runs (seed 15 replays level-0 misses from full MSHRs
       whose lines wait on victims)

.. list-table:: Directed cases (``tests/cases/``)
   :header-rows: 1
   :widths: 30 18 52

   * - case
     - run
     - what it drives
   * - ``r1_victim_race``
     - dependency
     - a miss in the cycle its line's victim transfers, and one and two
       cycles later, at every level pair
   * - ``r2_merge_window``
     - merge
     - a merge in each cycle from fill grant to fill transfer, with the
       slice not ready
   * - ``r2_fifth_miss``
     - merge
     - a fifth miss to a line with four targets
   * - ``r3_inheritance``
     - dependency
     - a level-0 miss merged into a level-3 MSHR that waits on a level-3
       victim, under lower-level writebacks
   * - ``r4_last_entry``, ``r4_last_target``
     - merge
     - back-to-back allocations and merges with one entry or target left
   * - ``r5_writeback_error``
     - errors
     - B and R error responses, and double flips in both buffers
   * - ``r6_short_core_reset``
     - core_reset
     - the shortest core reset, seen through ``STATUS.core_reset_seen``
   * - ``s1_fill_race``
     - merge
     - a miss that transfers in its line's fill transfer cycle, one held
       with its level's ready low, and one after the fill
   * - ``s2_stale_after_error``
     - errors
     - misses to a line after its victim failed and freed, and a second
       failure while the register is taken
   * - ``s3_park_full``
     - merge
     - a level-0 miss to a full MSHR while the park register is taken, with
       a miss to another line behind it
   * - ``s4_replay_latency``
     - latency
     - replays of every level eligible as a fill completes
   * - ``s5_inherited_slot``
     - dependency
     - two inherited victims with level 0 set to one write slot
   * - ``protocol_error``
     - dependency
     - a victim of a line that has a pending victim or an MSHR
   * - ``replayed_miss_level``
     - dependency
     - a level-0 miss replayed at once from a full level-3 MSHR that waits
       on a level-1 victim, whose read and write must then take level 0
   * - ``model_victim_with_miss``
     - dependency
     - a victim and a miss of its line in one cycle, and the miss one and two
       cycles later, both level orders
   * - ``model_back_to_back_merge``
     - merge
     - two misses of one line back to back, and two lines with one entry
       left
   * - ``model_merge_in_grant_cycle``
     - merge
     - a miss that reaches the stage in the cycle of its line's fill grant
   * - ``model_miss_at_fill_transfer``
     - merge
     - a miss that transfers in the cycle of its line's fill transfer
   * - ``model_replay_register_full``
     - merge
     - four misses of one line at one level, the last reaching the stage in
       the fill's transfer cycle with the park and replay registers taken
   * - ``counter_high_half``
     - ring
     - level 3 held behind level 0 at the AR and W ports and the fill output
       for 22,200 cycles, so that ``C[3][0]`` passes 65,535
   * - ``marked_replay_level``
     - merge
     - a miss marked for replay that meets a new MSHR of its line, which must
       keep its level
   * - ``stray_responses``
     - errors
     - R beats and B responses for IDs with nothing outstanding, also while
       every MSHR waits on a held writeback

Every run passes on the RTL of commit ``2ff03d7``, the RTL freeze. Own
scripts cover the rest, and each runs in CI:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - script
     - what it checks
   * - ``scripts/check_floorplan.tcl``
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design
   * - ``scripts/clock_report.tcl``
     - insertion delay (380 ps) and skew (60 ps) over the flip-flops and
       macro clock pins at SS, and the clock latency at each port's
       registers for the hand-off
   * - ``scripts/cell_mix.tcl``
     - SLVT share of cells (28%) and hold-buffer share of cell area (7%)
   * - ``tb/gate/scan_flush_tb.sv``
     - a pattern flushed through all 16 chains of the routed netlist, every
       bit checked at ``scan_out``
   * - ``tb/gate/reset_x_tb.sv``
     - the routed netlist from unknown through both resets, with no control
       output unknown afterwards
   * - ``make seed-check``
     - ``+test=backpressure`` at seeds 1 and 2 gives two traffic digests at
       the ports, and seed 1 run again gives its own digest once more
   * - ``make seed-sweep``
     - ``+test=random`` and ``+test=backpressure`` at seeds 1 to 24 on the
       RTL, every failing run listed with its message in
       ``tb/pending_runs``, and no listed run passing

Each was seen to fail on a bad input; the gate-level runs have negative
runs of their own in CI (a broken chain, resets never asserted). The seed
check failed on the testbench whose driver and memory set their own
generator states, and the sweep failed on an unlisted failing run, on a
listed run that passed and on a listed run with another message.

Release 1.1
-----------

Release 1.1 was made by a functional ECO on the routed database of release
1.0. Its method, its scripts (``eco/``) and its sign-off configuration
(``signoff/rottnest_mshr_eco1.toml``) run at commit ``fb9004d``.
