Rottnest-MSHR interface
=======================

Rottnest-MSHR (module ``rottnest_mshr``) takes misses and dirty victim lines
from the tag pipeline of one L2 slice, reads lines from memory and writes
victims back over an AXI4 manager port, and returns each filled line to the
slice with the requesters that wait on it. This document gives everything
that can be seen at the ports and through the register ring, which is what
the testbench checks.

Conventions
-----------

Every entry belongs to one of four criticality levels, level 0 to level 3.
Level 0 (ASIL D) is the most critical and level 3 (QM) the least, and "more
critical" means a smaller level number. ``N`` is the top parameter
``ENTRIES_PER_LEVEL`` (8 by default, 4 to 8 accepted). MSHR entry and victim
entry ``e`` of level ``L`` are numbered ``e = L*N + i`` with ``i`` from 0 to
``N-1``.

Cycle ``n`` of ``clk`` is the cycle that starts at rising edge ``n``. "The end
of cycle ``n``" is the edge that ends it. A transfer on a valid/ready pair
happens in a cycle in which both are high at the edge that ends it.

A line is 64 bytes in 16 lanes of 32 bits. Lane ``j`` is bits
``[32j+31:32j]`` of a line (bytes ``4j`` to ``4j+3``). Byte ``b`` of a line
has bit ``b`` of a byte mask.

Every output is driven from a register, and no output depends
combinationally on an input.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 901 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous input
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous input
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode, and the test enable of
       every clock gate
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, one per chain

The chains are stitched in layout. In the RTL ``scan_in`` is not read and
``scan_out`` is tied low.

Miss request
------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``slc_miss_valid``
     - in
     - 1
     - a miss is presented
   * - ``slc_miss_ready``
     - out
     - 4
     - bit ``L``: level ``L`` can take a miss this cycle
   * - ``slc_miss_addr``
     - in
     - [43:6]
     - line address
   * - ``slc_miss_level``
     - in
     - 2
     - criticality level of the requester
   * - ``slc_miss_req_id``
     - in
     - 4
     - requester ID, sent on ``axi_aruser`` when the miss allocates
   * - ``slc_miss_tag``
     - in
     - 10
     - the slice's tag for the request, returned unchanged
   * - ``slc_miss_way``
     - in
     - 4
     - way chosen for the line, returned unchanged
   * - ``slc_miss_kind``
     - in
     - 2
     - request kind, returned unchanged
   * - ``slc_miss_offset``
     - in
     - 6
     - byte offset within the line, returned unchanged

A miss transfers when ``slc_miss_valid`` and
``slc_miss_ready[slc_miss_level]`` are both high. Each level has its own
queue, so a full level never holds up a miss of another level. The slice may
lower ``slc_miss_valid`` or change the payload of a miss that has not
transferred.

From the cycle after it accepts the fill of a line, the slice must withdraw
every miss of that line that has not transferred. The block treats a miss
that transfers later as a new miss (see `Merge window, parking and
replay`_).

Fill output
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 62

   * - port
     - dir
     - width
     - meaning
   * - ``slc_fill_valid``
     - out
     - 1
     - a fill or a replay is presented
   * - ``slc_fill_ready``
     - in
     - 1
     - the slice takes it this cycle
   * - ``slc_fill_replay``
     - out
     - 1
     - 1: a replay, which carries no data and hands one miss back for a new
       lookup
   * - ``slc_fill_data``
     - out
     - 512
     - the line, lane ``j`` in ``[32j+31:32j]``, or 0 for a replay
   * - ``slc_fill_addr``
     - out
     - [43:6]
     - line address of the fill, or of the replayed miss
   * - ``slc_fill_level``
     - out
     - 2
     - the MSHR's own level, or the miss's level for a replay
   * - ``slc_fill_way``
     - out
     - 4
     - the way of the miss that allocated the MSHR, or the miss's way for a
       replay
   * - ``slc_fill_error``
     - out
     - 2
     - bit 0 data error, bit 1 writeback error (see `Errors`_), 0 for a
       replay
   * - ``slc_fill_target_valid``
     - out
     - 4
     - bit ``i``: target ``i`` is present
   * - ``slc_fill_target_req_id``
     - out
     - 16
     - requester ID of target ``i`` in ``[4i+3:4i]``
   * - ``slc_fill_target_tag``
     - out
     - 40
     - tag of target ``i`` in ``[10i+9:10i]``
   * - ``slc_fill_target_kind``
     - out
     - 8
     - kind of target ``i`` in ``[2i+1:2i]``
   * - ``slc_fill_target_offset``
     - out
     - 24
     - offset of target ``i`` in ``[6i+5:6i]``

Once ``slc_fill_valid`` is high, it and the whole payload hold until the
cycle in which ``slc_fill_ready`` is high. While ``slc_fill_valid`` is low,
every other fill output is undefined, ``slc_fill_error`` included. The slice
must accept fills whatever the state of its miss and victim ports, and
``slc_fill_ready`` must not wait for a miss or victim transfer.

A fill carries 1 to 4 targets in merge order, packed from target 0, and
target 0 is the miss that allocated the MSHR. A replay carries exactly one
target (``slc_fill_target_valid = 4'b0001``), with ``slc_fill_data`` and
``slc_fill_error`` zero.

Victim input
------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``slc_victim_valid``
     - in
     - 1
     - a victim line is presented
   * - ``slc_victim_ready``
     - out
     - 4
     - bit ``L``: level ``L`` has a free victim entry
   * - ``slc_victim_addr``
     - in
     - [43:6]
     - line address
   * - ``slc_victim_level``
     - in
     - 2
     - level of the line's owner
   * - ``slc_victim_req_id``
     - in
     - 4
     - requester ID, sent on ``axi_awuser``
   * - ``slc_victim_data``
     - in
     - 512
     - the line, lane ``j`` in ``[32j+31:32j]``
   * - ``slc_victim_mask``
     - in
     - 64
     - byte-dirty mask, bit ``b`` for byte ``b``

A victim transfers when ``slc_victim_valid`` and
``slc_victim_ready[slc_victim_level]`` are both high. A high ready bit
promises a free victim entry of that level, and the victim is allocated to
one on arrival. Which free entry of the level it takes is not specified, so
the testbench checks only that its AWID lies in the level's range and is not
in use. The slice may lower ``slc_victim_valid`` or change the payload of a
victim that has not transferred.

The slice keeps a dirty line, so that its lookups hit, until the line's
victim has transferred. A miss of the line can transfer in the victim's own
transfer cycle or later, and then waits for the victim's write (see
`Collisions at one address or resource`_).

AXI4 manager
------------

The port has 256-bit data, 44-bit addresses and 5-bit IDs. Every line moves
as an INCR burst of two beats from ``{line address, 6'b0}``. Beat 0 carries
lanes 0 to 7 and beat 1 lanes 8 to 15.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - width
     - meaning or value
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_arid``
     - out
     - 5
     - MSHR entry number
   * - ``axi_araddr``
     - out
     - 44
     - ``{line address, 6'b0}``
   * - ``axi_arlen``
     - out
     - 8
     - 1 (two beats)
   * - ``axi_arsize``
     - out
     - 3
     - 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``axi_arlock``
     - out
     - 1
     - 0
   * - ``axi_arcache``
     - out
     - 4
     - ``4'b0011``
   * - ``axi_arprot``
     - out
     - 3
     - 0
   * - ``axi_arqos``
     - out
     - 4
     - 3 minus the MSHR's effective level at its AR grant
   * - ``axi_aruser``
     - out
     - 4
     - requester ID of the miss that allocated the MSHR
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``axi_rid``
     - in
     - 5
     - MSHR entry number
   * - ``axi_rdata``
     - in
     - 256
     - beat data
   * - ``axi_rresp``
     - in
     - 2
     - response
   * - ``axi_rlast``
     - in
     - 1
     - high on beat 1
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``axi_awid``
     - out
     - 5
     - victim entry number
   * - ``axi_awaddr``
     - out
     - 44
     - ``{line address, 6'b0}``
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - 1, 5, 1 (INCR)
   * - ``axi_awlock``, ``axi_awcache``, ``axi_awprot``
     - out
     - 1, 4, 3
     - 0, ``4'b0011``, 0
   * - ``axi_awqos``
     - out
     - 4
     - 3 minus the victim's effective level at its drain grant
   * - ``axi_awuser``
     - out
     - 4
     - the victim's requester ID
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``axi_wdata``
     - out
     - 256
     - beat data
   * - ``axi_wstrb``
     - out
     - 32
     - bit ``b`` is the dirty bit of byte ``b`` of the beat, cleared for every
       byte of an uncorrectable lane
   * - ``axi_wlast``
     - out
     - 1
     - high on beat 1
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``axi_bid``
     - in
     - 5
     - victim entry number
   * - ``axi_bresp``
     - in
     - 2
     - response

``axi_rready`` and ``axi_bready`` are high in every cycle in which the core
domain is out of reset, so R beats and B responses are never stalled. The two
beats of one read must arrive in order, the second with ``axi_rlast``. Beats
of different IDs may interleave. A read is outstanding from its AR handshake
to its last beat. An R beat or a B response whose ID names no outstanding
request is ignored. This is the outcome of a fabric protocol error. A B response that names a victim whose drain was granted but whose AW
has not transferred is accepted, because the victim is marked as issued at
the grant. A fabric that keeps the protocol never sends such a response, and
the testbench does not.

An AW is presented in the same cycle as its first W beat, and the two W beats
of one write are never separated by beats of another write. The AW and W
handshakes then complete independently, as AXI4 allows. One MSHR issues at
most one AR and one victim entry at most one AW between allocation and
release, so each ARID and AWID has at most one transaction outstanding.

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - width
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - a word arrives from the previous node
   * - ``ring_in_data``
     - in
     - 16
     - the word
   * - ``ring_out_valid``
     - out
     - 1
     - a word leaves for the next node
   * - ``ring_out_data``
     - out
     - 16
     - the word

The ring runs on ``ring_clk`` and has no back-pressure. Each node delays
``ring_out`` by one ``ring_clk`` cycle. A frame is a header word followed by
its data word in the next cycle, with ``ring_in_valid`` high in both. A node
sends its own frames in the same way, and a forwarded frame keeps its two
words together.

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - [15:12]
     - hop
     - nodes still to pass before the target
   * - [11]
     - response
     - 0 request, 1 response
   * - [10]
     - write
     - 0 read, 1 write
   * - [9:8]
     - status
     - in a response 0 done, 1 core domain in reset, 2 no such register,
       and 0 in a request
   * - [7:0]
     - address
     - register address

A request whose hop field is not zero is forwarded with the hop field less
one and its data word unchanged. A request with hop zero is taken by this
node and not forwarded. When the access has completed, the node sends a
response frame. Its header has hop 0, the response bit set, the same address
and write bit, and the status. Its data word holds the read data, or for a
write the data word of the request, whichever register it named. The data
word is 0 when the status is not 0. Responses are forwarded unchanged. The
four instances of a slice are reached with hop values 0 to 3 in ring order
and need no strap pins.

The controller keeps one request outstanding on the ring. A request with hop
zero that arrives while the node is still busy with an earlier one is
dropped without a response. A frame whose header would leave in the same
cycle as a word of the node's response is dropped with its data word. A
response never splits a frame that the node forwards.
If the data word of a forwarded frame leaves in the cycle in which the
response header would, the header waits one cycle.

A response starts at most 16 ``ring_clk`` cycles after the node takes the
request's data word. With ``clk`` at 901 ps, the longest response seen in
simulation of the node with the core registers started 9 ``ring_clk`` cycles
after the data word.

A write to a read-only register has no effect and completes with status 0.
While the ring node sees the core domain in reset, it answers every access to
an address from 0x10 up with status 1, with the timing of a ring register,
whether or not the register exists. Otherwise an address that is not in the
table below completes with status 2.

.. list-table:: Registers
   :header-rows: 1
   :widths: 11 15 9 13 52

   * - address
     - name
     - domain
     - access
     - fields
   * - 0x00
     - ``ID``
     - ring
     - RO
     - [15:8] 0x4D, [7:4] revision 2 (1 in release 1.0), [3:0] ``N``
   * - 0x01
     - ``RING_STATUS``
     - ring
     - RO
     - [0] the core domain is in reset, as seen by the ring node
   * - 0x10
     - ``CTRL``
     - core
     - RW
     - [0] ``counters_freeze``, [1] ``counters_clear`` (write 1 to zero every
       counter, reads 0)
   * - 0x11
     - ``STATUS``
     - core
     - W1C
     - [0] ``core_reset_seen`` (set by every core reset), [1]
       ``protocol_error``, [2] ``error_valid`` (a read-only copy of
       ``ERR_STATUS[0]``)
   * - 0x12
     - ``WRITE_SLOTS``
     - core
     - RW
     - [4L+3:4L] write slots of level ``L``, with 0 stored as 1 and values
       above ``N`` as ``N``
   * - 0x13
     - ``ERR_INJECT``
     - core
     - RW
     - [1:0] fill, [3:2] victim: 0 none, 1 flip code bit 0, 2 or 3 flip code
       bits 0 and 1 of lane 0 of the next code word written, and the field
       returns to 0 once used
   * - 0x14
     - ``ERR_STATUS``
     - core
     - RO, any write clears
     - [0] valid, [1] BRESP error, [2] uncorrectable lane, [4:3] the
       victim's own level, [5] more failed victims are held
   * - 0x15
     - ``ERR_ADDR0``
     - core
     - RO
     - line address bits [21:6]
   * - 0x16
     - ``ERR_ADDR1``
     - core
     - RO
     - line address bits [37:22]
   * - 0x17
     - ``ERR_ADDR2``
     - core
     - RO
     - [5:0] line address bits [43:38]
   * - 0x18
     - ``CORR_FILL``
     - core
     - RO, any write clears
     - [15:0] code words corrected at fill reads, saturating at 0xFFFF
   * - 0x19
     - ``CORR_VICTIM``
     - core
     - RO, any write clears
     - [15:0] code words corrected at victim drains, saturating at 0xFFFF
   * - 0x1A
     - ``CORR_FIRST``
     - core
     - RO, any write clears
     - [0] valid, [1] kind (0 fill read, 1 victim drain), [5:2] lane, [10:6]
       buffer line, of the first correction since the last clear
   * - 0x40 + 2k
     - ``CNT_LO[k]``
     - core
     - RO
     - low half of counter ``k``, whose 32 bits the read takes as a snapshot
   * - 0x41 + 2k
     - ``CNT_HI[k]``
     - core
     - RO
     - high half of the most recent snapshot

The counters are numbered ``k = 4*w + h`` (see `Interference counters`_). A
single snapshot register serves every counter, so ``CNT_HI`` returns the high
half of the counter named by the most recent ``CNT_LO`` read, whichever ``k``
it was. Software reads ``CNT_LO[k]`` and then ``CNT_HI[k]``.

``CORR_FILL``, ``CORR_VICTIM`` and ``CORR_FIRST`` are in release 1.1 only.
In release 1.0 their addresses complete with status 2.

Reset values are 0, except ``WRITE_SLOTS``, whose fields reset to ``N``, and
``STATUS[0]``, which a core reset sets. A change of ``WRITE_SLOTS`` applies to
the next issue decision, and writes already issued are not affected.

Core registers are reached through a request and acknowledge handshake between
the two clock domains, in which address and data are held stable. An access
that meets the start of a core reset is answered with status 1, and whether
its write took effect is undefined. A request that the node raised before it
saw a core reset, and that is still raised when the core domain is released,
is answered with status 1 and not acted on. The core side answers it 16
``clk`` cycles out of reset, once the node can no longer capture an answer
from before the reset, so that an access that meets a reset gets either its
real answer or status 1. This covers a core reset too short for the node to
see. The ring registers answer normally during a core reset.

Allocation and match
--------------------

Misses of each level wait in a queue of two. Each cycle the allocation stage
takes the miss at the head of one queue, the most critical level first,
skipping a level that is blocked. In that one cycle its address is compared
with every MSHR, every victim entry, the victim being captured and the
sticky error address, and the outcome below is written into the tables. The
next miss sees the result. A miss that transfers in cycle ``t`` into an empty
queue, while its level is not blocked and no more critical level has a miss
waiting, is compared in cycle ``t+1``. The first outcome that applies is
taken:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - the miss
     - outcome
   * - is marked for replay, or its line is that of a fill that transferred
       in the previous cycle
     - moves to its level's replay register, or, while that register is
       taken, stays at the queue head marked for replay, and its level is
       blocked until the register empties
   * - hits an open MSHR with a free target
     - merges as the next target
   * - hits a closed MSHR, or an open one with four targets, and its level's
       park register is free
     - parks, waiting for that MSHR's fill to transfer
   * - as above, the park register is taken and the replay register is free
     - moves to the replay register and is replayed at once
   * - as above, both are taken
     - stays at the queue head, and its level is blocked until the replay
       register empties
   * - hits no MSHR, and its level has a free MSHR
     - allocates the lowest-numbered free MSHR of its own level
   * - hits no MSHR, and its level has none free
     - stays at the queue head, and its level is blocked until an MSHR of
       that level frees

An MSHR is open from its allocation until its fill is granted, and closed
from the cycle after the grant up to and including the cycle in which its
fill transfers. A miss compared in the grant cycle itself still merges and
is delivered with that fill. A miss compared in the cycle in which the fill
transfers is an ordinary closed hit. Park and replay registers count as free
only when they are empty at the start of the cycle.

A blocked level is skipped when the stage takes its next miss, with one
exception. In every cycle in which the fill output presents what the level
waits for, its head miss is offered to the stage again, unless that miss is
at the stage in that cycle. For a level blocked
for want of an MSHR this is a fill of an MSHR of that level, and for a level
blocked on its replay register it is that register's replay. If the slice
does not take the transfer, the miss stays and the level is blocked again.

An allocating miss also compares with the victims. On a hit on a pending
victim (being captured, waiting to drain, draining, or waiting for its B
response) the new MSHR records a dependency, and its AR waits for that
victim's B response. On a hit on a failed victim that is held (see `Errors`_)
or on the sticky error address, the MSHR is allocated with the writeback
error set, and it still records a dependency if a pending victim of the line
exists as well. Where a line has more than one pending victim, which only a
slice protocol violation can cause, the MSHR depends on the lowest-numbered
one in the victim table, or on the victim in capture if none is in the
table.

A miss never takes an entry, a buffer line or a write slot of another level.
A miss of level ``L`` that hits an MSHR of another level only raises that
MSHR's effective level.

Merge window, parking and replay
--------------------------------

A fill transfers in cycle ``T``. Its MSHR and fill-buffer line are free from
cycle ``T+1``, when the MSHR can be allocated again. The block registers the
transfer and applies the rest of it in cycle ``T+1``:

* every park register waiting on that MSHR becomes ready to replay,
* every queued miss of the line is marked for replay, including a miss that
  transferred at the port in cycle ``T``,
* a miss of the line that is at the allocation stage in cycle ``T+1`` goes to
  the replay register, as the first row of the table above states.

A marked miss is not compared when it reaches the stage, and goes straight to
its level's replay register (or waits, blocked, while the register is
taken). A line never has two MSHRs, and a line is never fetched again while a
miss of it is queued or parked.

A miss of the line that transfers after cycle ``T`` is taken as a new miss
and allocates a new MSHR. A legal slice never presents one, because it
withdraws such misses (see `Miss request`_).

A parked miss or a miss in the replay register leaves the block as a replay
on the fill output. Its park or replay register is free again from the cycle
after the replay transfers.

Effective levels
----------------

The effective level of an MSHR is the most critical of its own level and
the levels of every miss that has hit it at the allocation stage, whether
the miss merged, parked, went to a replay register or stayed at its queue
head. A marked miss does not count. The level is only ever raised and is
kept until the MSHR frees, so that a replayed miss keeps raising the MSHR
that holds it up. The effective level sets the order of AR issue,
``axi_arqos`` and the counter charges.

The effective level of a victim is the most critical of its own level and
the effective levels of the MSHRs that wait on it. It follows them one cycle
late and sets the order of AW and W issue and ``axi_awqos``.

Fabric arbiter and write slots
------------------------------

Three resources are granted each cycle: the AR channel, the AW and W
channels, and the fill output.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - resource
     - eligible
     - order
   * - AR
     - MSHR allocated, AR not issued, no dependency outstanding, and fewer
       than three ARs granted and not yet transferred
     - most critical effective level first, oldest allocation first within it
   * - AW and W
     - victim captured and not issued, with a free write slot of its own
       level or an effective level more critical than its own, no drain
       granted in the previous cycle, and at most three W beats granted and
       not yet transferred
     - most critical effective level first, oldest first within it
   * - fill output
     - fill from the cycle after its last R beat transfers, or a replay, and
       fewer than four fills and replays granted and not yet transferred
     - completed fills first, oldest completion first, then replays by
       level, most critical first, and within a level the park register
       before the replay register

These counts are taken at the start of the cycle, so a transfer in the grant
cycle makes room from the next.

Each level owns a number of write slots, set in ``WRITE_SLOTS`` from 1 to
``N``. A write holds a slot of its own level from its grant to its B
response, whatever its effective level. A victim of its own level that finds
every slot of that level in use waits, and can be granted from the second
cycle after a B response of its level transfers. A victim whose effective
level is more critical than its own has inherited that level and issues even
when its own level's slots are all in use, so the writes in flight of a
level can exceed its setting. A write never takes a slot of another level.

With the fabric and the slice ready, a level-0 request loses at most 4
cycles to lower-level traffic on any resource. Levels 1 to 3 have no such
bound, and a more critical level that keeps a resource busy holds them back
for as long as it does.

Fill timing
-----------

The last R beat of a line transfers in cycle 0. With ``slc_fill_ready`` high
and no older completed fill waiting, the fill transfers in cycle 4. The fill
output has a skid buffer, so one fill or replay can be granted each cycle
while ``slc_fill_ready`` is high and nothing is lost when it falls. The
allocation stage sees a fill transfer one cycle late (see `Merge window,
parking and replay`_).

Collisions at one address or resource
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - case
     - outcome
   * - a miss transfers in the same cycle as its line's victim, or later
       while the victim is pending
     - the MSHR depends on the victim (a miss is compared at the earliest in
       the cycle after it transfers, when the victim is being captured)
   * - a miss is compared in the cycle in which the victim's B response
       transfers
     - the MSHR depends on the victim, and the dependency is released in the
       next cycle
   * - a miss is compared in the cycle after the victim's B response
       transfers with OKAY
     - the victim does not count as a hit, and the miss allocates with no
       dependency
   * - a miss is compared in the cycle after the victim's B response
       transfers with an error, or after the B of a victim that failed at
       drain
     - the victim counts as a failed victim: the miss allocates with the
       writeback error and no dependency
   * - a miss is compared in the cycle in which the fill of its line
       transfers
     - an ordinary closed hit: park register, else replay register, else it
       stays with its level blocked (never a free entry)
   * - a miss is compared in the cycle after the fill of its line transfers
     - replay register, or it stays marked with its level blocked while that
       register is taken
   * - a miss transfers at the port in the cycle in which the fill of its
       line transfers
     - replayed, because it is marked in the next cycle or, if it is at the
       stage then, sent to the replay register
   * - two misses of one level and different lines compared in consecutive
       cycles, one MSHR of that level free
     - the first allocates it, and the second waits with its level blocked
       until an MSHR frees
   * - two misses of one line compared in consecutive cycles, one MSHR
       free
     - the first allocates, and the second merges into the new MSHR
   * - two misses that hit one open MSHR, compared in consecutive cycles,
       one target free
     - the first merges, and the second parks, goes to the replay register
       or waits, as above
   * - a miss hits an MSHR and a pending victim of the same line
     - the MSHR hit decides the outcome
   * - a miss allocates while its line has a pending victim and also equals
       the sticky error address or a held failed victim's
     - the MSHR depends on the pending victim and carries the writeback
       error
   * - a victim whose line equals a pending victim's or an MSHR's
     - accepted and written back as usual, with no dependency, and
       ``STATUS.protocol_error`` is set. What a fill of that line then
       returns is undefined.
   * - a completed fill and a replay request the fill output together
     - the completed fill goes first
   * - two victims of one level, one write slot free
     - the older issues, and the other waits for a B response of that level
       unless it has inherited a more critical level

An MSHR freed by its fill and a queue place freed by its head can be used
again from the next cycle, and a victim entry from the second cycle after its
B response transfers. ``slc_miss_ready`` and ``slc_victim_ready`` rise again
in the first cycle in which the freed queue place or victim entry can be
used.

For a victim that transfers in cycle ``t``, ``STATUS.protocol_error`` is set
at the end of cycle ``t+3``. It is checked only for a victim whose line has
been in the tables for at least two cycles when it transfers.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - outcome
   * - an R beat with ``axi_rresp`` not OKAY
     - the fill is delivered with ``slc_fill_error[0]``, and the lanes of
       that beat are undefined
   * - an uncorrectable lane at fill read
     - the fill is delivered with ``slc_fill_error[0]``, that lane is
       undefined and the others are corrected
   * - a correctable error in a code word read for a fill or a drain
     - corrected, and counted in ``CORR_FILL`` or ``CORR_VICTIM`` (see
       `Corrected errors`_)
   * - an uncorrectable lane at drain
     - written with its four WSTRB bits cleared, and the victim fails at
       its B response
   * - a B response with ``axi_bresp`` not OKAY
     - the victim fails
   * - a victim fails
     - every MSHR waiting on it is released with ``slc_fill_error[1]``, and
       the victim is recorded in the sticky error register, or held if the
       register is taken
   * - a miss allocates while its line equals the sticky error address, or
       hits a held failed victim
     - the MSHR is allocated with ``slc_fill_error[1]``, and with a
       dependency only if a pending victim of the line exists too

The sticky error register is ``ERR_STATUS`` with ``ERR_ADDR0`` to
``ERR_ADDR2``. When a victim fails and the register is free, the register
records the kind of failure, the victim's own level and its line address, and
the victim entry frees. When the register is taken, the victim entry is held.
A held entry is still matched by misses, still counts as a busy entry of its
level, and sets ``ERR_STATUS[5]``. A write to ``ERR_STATUS`` clears the
register, whose fields then read 0, and the lowest-numbered held entry then
moves into it and frees. A victim that fails in the cycle in which the
register is cleared may be recorded before or after the held entries, and none
is lost. While the register is valid, misses of its line are flagged as above.
After software clears it, they are not. Besides ``slc_fill_error[1]`` on the
fills that waited on it, no port signals a failed victim, so the ring
controller polls ``ERR_STATUS``, and held entries free only as it clears the
register.

Both error bits of a fill can be set. A fill flagged with either bit is still
delivered with all its targets.

``ERR_INJECT`` corrupts one stored code word. The fill field applies to lane
0 of the next beat 0 written to the fill buffers, and the victim field to
lane 0 of the next victim captured. A single flip is corrected and has no
visible effect at the ports. It is counted once when the word is read: at
the fill's read for the fill field, and at the victim's drain for the victim
field. A double flip makes lane 0 uncorrectable, with the outcome of the table
above, and is not counted. Each field returns to 0 once it has been used.

Corrected errors
~~~~~~~~~~~~~~~~

Each lane's code word is read once for each fill that is not a replay, and
once for each drained victim. Each lane whose word is corrected adds one to
``CORR_FILL`` at a fill read or to ``CORR_VICTIM`` at a drain, so one read
can add up to 16, and a count stops at 0xFFFF. Lane ``j`` holds line bytes
``4j`` to ``4j+3`` and leaves in beat ``j / 8`` of a drain. The buffer line
is the MSHR number of a fill and the victim entry number of a drain. A word
with three or more flips can look like a single flip, and is then counted
as corrected.

A fill's corrections are counted after its last R beat transfers, and at the
latest by the end of the cycle after the first cycle in which the fill is
presented (``slc_fill_valid`` high). A drain beat's corrections are counted
after the victim transfers, and at the latest by the end of the cycle after
the first cycle in which its W beat is presented (``axi_wvalid`` high).

``CORR_FIRST`` records the first correction since the last core reset or
write to it. Corrections counted in the same cycle are recorded fill first,
then by the lowest lane. Where the windows of two corrections overlap,
either can be the one recorded. A write to a count clears it, including the
corrections counted since software last read it. A correction counted in
the cycle of a clearing write is never lost: it is counted, or recorded,
after the clear. A ring reset leaves the three registers unchanged.

Interference counters
---------------------

Sixteen 32-bit counters ``C[w][h]`` (``k = 4*w + h``) saturate at
``2**32 - 1``. In each cycle, at each of the four resources, every level
``w`` that has a request waiting there adds one to ``C[w][h]``, where ``h``
is the level of the request that holds the resource. With no holder, nothing
is charged. A level can be charged against itself, and one counter can gain
up to 4 in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - resource
     - waiting requests
     - holder
   * - allocation stage
     - the head miss of every level that is not blocked, except the level of
       the miss in the stage register
     - the miss in the stage register, whatever its outcome
   * - AR
     - MSHRs eligible for AR and not granted, and granted ARs held behind
       the port register
     - the AR in the port register, whether ``axi_arready`` is high or not,
       or else the AR granted in that cycle
   * - AW and W
     - victims eligible and not granted, and granted AWs and W beats held
       behind the port registers
     - the W beat in the port register, or else the drain granted in that
       cycle
   * - fill output
     - completed fills and replays not granted, and granted fills and
       replays held behind the port register
     - the fill or replay in the port register, or else the one granted in
       that cycle

The level of a miss at the allocation stage and of a replay is the miss's own
level. The level of an MSHR or a victim is its effective level, taken at the
grant for a request that has been granted. A granted request held behind the
port register waits in a skid place of its channel's output queue. It is
counted from the second cycle after its grant on AR and AW, from the third for
W beat 0 and on the fill output, and from the fourth for W beat 1. When a
channel has no room for a grant, nothing is granted there and every eligible
request waits.

The charges of each cycle are added to the counters one cycle later.
``CTRL.counters_freeze`` stops every counter, and ``CTRL.counters_clear``
zeroes every counter. ``CTRL.counters_freeze``, like ``CTRL.counters_clear``,
applies from the charges of the cycle before it takes effect.

Resets
------

Each reset input passes a synchronizer of three stages in its own domain.
The domain's logic is held from the 4th edge of its clock that samples the
input low, and released at the 4th edge that samples it high. Edge 1 is the
first edge that samples the new level. Transfers made in the first three
cycles after the input falls are lost with the rest of the state.

.. list-table::
   :header-rows: 1
   :widths: 14 32 26 28

   * - reset
     - clears
     - keeps
     - length and release
   * - ``rst_n`` alone
     - every MSHR, victim entry, queue, park and replay register, counter,
       snapshot and core register (``STATUS[0]`` is set)
     - the ring node, ``ID`` and ``RING_STATUS`` (which reads 1 during the
       reset), and buffer contents, which no entry points to
     - low for at least 4 rising edges of a running ``clk``.
       ``slc_miss_ready``, ``slc_victim_ready``, ``axi_rready`` and
       ``axi_bready`` first rise at the 4th edge after release
   * - ``ring_rst_n`` alone
     - the ring node and its half of the handshake
     - configuration, counters, error registers and all core traffic
     - low for at least 4 rising edges of a running ``ring_clk``. The node
       takes frames from the 4th edge after release.

While the core domain is held, ``slc_miss_ready``, ``slc_victim_ready``,
``slc_fill_valid``, ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``,
``axi_rready`` and ``axi_bready`` are low. Outstanding AXI transactions cannot
survive a reset of one side, so the slice and the fabric must be reset with
``rst_n``. A transfer can be made in the cycle that starts at the 4th edge
after release, and the testbench makes one there. The ring keeps running
through a core reset. The ring node follows the core domain's synchronized
reset, not ``rst_n`` itself. While the ring node sees the core domain in
reset, it answers every access to an address from 0x10 up with status 1, with
the timing of a ring register, whether or not the register exists. It sees the
release at most 4 ``ring_clk`` cycles after the 4th ``clk`` edge after
release. An access taken after that is served normally, and one taken earlier
may be answered either way. A request that the node raised before it saw the
reset is answered as `Register ring`_ states. ``STATUS.core_reset_seen`` is
set by every core reset, however short, and cleared only by a ring write.

While the ring node is held, ``ring_out_valid`` is low. At most the ring
access in flight is lost, and whether a write in flight took effect is
undefined. After release the node takes the next valid word as a header, so
the controller starts a fresh frame and does not wait for a response to a
request sent before the reset. A data word whose header was lost to the
reset is read as a header with no data word behind it, and causes no
access. The first header that the node can take is the one sampled at the
4th edge after release.

Measured figures
----------------

The testbench prints these figures, one per line, as ``FIGURE name value``.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - figure
     - runs
     - measurement
   * - ``fill_interval_cycles``
     - workload
     - (last cycle minus first cycle) divided by (transfers minus one), over
       the fill transfers with ``slc_fill_replay`` low in a steady window of
       at least 1,000 fills in which every ready input is high
   * - ``writeback_interval_cycles``
     - workload
     - the same over AW transfers, in a steady window of at least 1,000
       writebacks
   * - ``fill_latency_cycles``
     - every run with fills
     - the worst number of cycles from the last R beat's transfer to the
       fill's transfer, over fills with ``slc_fill_ready`` high in every
       cycle of that interval and no older completed fill waiting when their
       last beat transferred
   * - ``level0_lost_cycles``
     - every run with level-0 traffic
     - the worst number of cycles by which a level-0 request exceeds the
       idle-block latency of its kind, over the requests that qualify as
       below

A level-0 request qualifies when, over its interval, every AXI ready input
and ``slc_fill_ready`` stayed high, at least one lower-level transfer took
the same channel (AR, AW and W, or the fill output), and no other level-0
transfer took that channel, so that the request was alone at level 0 there.
A read or a write is also left out if a fill of level 0 or a B response
transferred inside its interval, because it may then have waited for an
entry or a write slot of its own level. A read and a replay at once qualify
only if their miss arrived while every other level-0 miss in the block had
been accepted at least two cycles before, had its read issued and was not
waiting for a replay. Each kind has its own interval and idle-block latency,
which the testbench measures with a single request in an idle block:

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - kind
     - interval at the ports
     - idle latency
   * - read
     - from the miss transfer, or from the B response that clears its
       dependency, to the AR transfer
     - 4
   * - write
     - from the transfer of a level-0 victim to its AW transfer
     - 5
   * - fill
     - from the last R beat to the transfer of a fill of level 0 or with a
       level-0 target
     - 4
   * - replay after a fill
     - from the transfer of the fill of its line to the replay transfer
     - 4
   * - replay at once
     - from the miss transfer to the replay transfer, for a miss replayed
       with no fill of its line in between
     - 5
   * - inherited write
     - from the transfer of a level-0 miss that finds its line's victim
       pending at a lower level to that victim's AW transfer (at
       ``AWQOS`` 3), for a miss that arrived alone at level 0
     - 6

The worst loss of the inherited writes is also printed on its own as
``level0_inherited_lost_cycles``.

The workload run sets the fabric read latency, from AR to the first R beat, to
``8*N - 9`` cycles (55 at ``N`` = 8, 23 at ``N`` = 4). A miss then takes
``8*N`` cycles from its transfer to its fill (4 to its AR, the read latency,
one for the second beat and 4 to the fill), so that at one fill every two
cycles all ``4*N`` MSHRs are in flight. A longer latency makes the
miss ready bits fall and the fill interval grow. The limits are 2.0, 2.0, 6
and 4 cycles.
