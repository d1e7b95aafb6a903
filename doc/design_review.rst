Rottnest-MSHR design review
===========================

The plan was reviewed twice before design work, each time by working concrete
cases through it (areas and pin counts against the floorplan, budgets across
boundaries and corners, and the design's own hazards) and keeping only the
faults that a case could show. Cases R1 to R11 come from the first review and
S1 to S5 from the second. Each row gives the failing case, its severity, the
fix now in the specification or the reason for none, and the testbench case
or flow run that covers it. The table is kept true as cases land. A case
whose test or run does not exist yet is marked "planned", and a change of
the architecture is reviewed the same way before it is made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - A level-0 miss to line X reaches the match stage while victim X still
       waits in a victim queue. Nothing matches, the read issues, and memory
       returns X as it was before the eviction.
     - serious
     - Victims no longer queue. A victim is allocated on arrival into a free
       entry that its level's ready bit promises, and the match stage also
       compares with the victim in capture.
     - planned: ``r1_victim_race``, ``model_victim_with_miss``
       (``+test=dependency``). Both protocol models fail when victims queue.
   * - R2
     - A fill is read and registered while the slice holds ready low, and a
       miss to the same line merges into the table instead of the held fill.
       The fill leaves without it and its requester is never answered.
       Misses queued when the fill transfers would fetch the line again.
     - serious
     - Merges close after the fill grant. A miss that hits a closed or full
       MSHR is parked and replayed after the fill transfers, and every miss
       of the line that is queued or parked then is replayed. A line never
       has two MSHRs.
     - planned: ``r2_merge_window``, ``r2_fifth_miss``,
       ``model_merge_in_grant_cycle``, ``model_replay_register_full``
       (``+test=merge``). Both protocol models pass.
   * - R3
     - A level-0 miss merges into a level-3 MSHR whose read waits on a
       level-3 victim, while level-1 and level-2 writebacks fill the write
       channel. The victim, and so the read, wait without bound.
     - serious
     - Effective levels. An MSHR takes the most critical level of its
       targets and parked misses for AR order, ARQOS, fill order and the
       counters, and passes it to the victim it waits on.
     - planned: ``r3_inheritance`` (``+test=dependency``),
       ``level0_lost_cycles`` of ``+test=level0``
   * - R4
     - Free-entry and free-target vectors registered a cycle early give the
       last entry to two back-to-back level-0 misses, or the last target to
       two merges.
     - serious
     - The vectors are computed from the tables' next state, with this
       cycle's pick included.
     - planned: ``r4_last_entry``, ``r4_last_target``,
       ``model_back_to_back_merge`` (``+test=merge``). The pipeline model fails
       when the vectors are registered early.
   * - R5
     - A writeback answered with SLVERR frees its victim, and the waiting
       MSHR reads the old line and delivers it unflagged. An uncorrectable
       victim lane has no visible outcome.
     - serious
     - A B error or an uncorrectable lane sets the sticky error register
       and flags the writeback error on every MSHR that the victim releases.
       An uncorrectable lane is written with its strobes cleared.
     - planned: ``r5_writeback_error`` (``+test=errors``)
   * - R6
     - A core reset of three cycles is missed by the 200 MHz ring side, and
       software reads cleared counters as if they had accumulated.
     - minor
     - A status bit is set by every core reset and cleared only by a ring
       write, and the specification states the minimum reset length.
     - planned: ``r6_short_core_reset`` (``+test=core_reset``)
   * - R7
     - About 1,700 macro inputs need some 50 ps of hold at FF. With BUFx2
       only and scan hold repair, hold buffers reach 8.6 to 10% of cell area
       against 7%.
     - serious
     - Hold repair may use HB1xp67 to HB4xp67, each macro's clock pins join
       the leaf net of the flops that feed it, and the budget is split
       between macro inputs, scan and ports (5.4% estimated).
     - planned: hold-area script on every routed run
   * - R8
     - The locked ceiling of 160,000 cells lets a netlist of up to 240,000
       cells pass the size check, beyond what sign-off fits on this machine.
     - minor
     - None to the limit, which is twice the estimate because synthesis
       settings alone move the count by half. The trial synthesis counts the
       cells against the machine's fit of about 110,000 and sets
       ``ENTRIES_PER_LEVEL``.
     - planned: cell count of the trial synthesis in ``runs/``
   * - R9
     - Macros turned R90 to face north or south put their M4 supply stripes
       parallel to the M5 straps, which then never connect, and unrotated
       pairs in a row need 15 pin channels.
     - minor
     - Each lane pair is an unrotated 2 x 2 block, fill column R0 with pins
       west and victim column MY with pins east, with the datapath in the
       channels on the pin sides and M5 straps across the M4 stripes.
     - planned: floorplan check of the first placed run
   * - R10
     - The flip-flop estimate left out the victim queues (4,944 flops) and
       understated the area.
     - minor
     - The queues are gone with R1. The estimate of about 12,000 flip-flops
       stands until the trial synthesis.
     - planned: flip-flop count of the trial synthesis in ``runs/``
   * - R11
     - The static drop was to be judged at the typical corner, while the
       targets hold at SS.
     - minor
     - The locked limits judge the drop at SS.
     - planned: sign-off ir check
   * - S1
     - A level-3 miss of line A waits with its queue full while A's fill
       transfers, and transfers a cycle later. It was not queued, so it is
       not replayed, and a second MSHR reads A again and overwrites stores
       made since. A miss that transfers in the fill's own cycle is exposed
       too.
     - serious
     - The slice must withdraw every unaccepted miss of the line from the
       cycle after the fill transfer, and may change any unaccepted request.
       A miss that transfers in the fill's transfer cycle is marked for
       replay with the queued ones.
     - planned: ``s1_fill_race``, ``model_miss_at_fill_transfer``
       (``+test=merge``). The message model fails when the slice keeps the
       miss.
   * - S2
     - A victim with an uncorrectable lane drains with that lane's strobes
       cleared, its B arrives and the entry frees. A level-0 miss to the line
       a cycle later reads the old bytes from memory and returns them
       unflagged.
     - serious
     - Every allocating miss is compared with the sticky error address and
       flagged on a match until software clears the register. A victim that
       fails while the register is taken is held, still matched and still
       busy, until the register is free.
     - planned: ``s2_stale_after_error`` (``+test=errors``)
   * - S3
     - Three level-3 misses fill the targets of a level-0 MSHR for line A.
       Two more level-0 misses to A take the park register and then the
       queue head, and a level-0 miss to line B waits behind them for a whole
       memory latency although level 0 has free MSHRs.
     - serious
     - A miss that hits a closed or full MSHR while its park register is
       taken goes to the replay register and is replayed at once. The MSHR
       keeps that miss's level in its effective level. The level blocks only
       when the replay register is taken too.
     - planned: ``s3_park_full`` (``+test=merge``)
   * - S4
     - Nine replays become eligible as a fill transfers, while a level-3
       line completes in the same cycle. Replays of levels 0 to 2 win the
       fill output first, and the fill reaches the port 12 cycles after its
       last beat, against 6.
     - serious
     - Completed fills are granted before replays, in order of completion.
       The read channel is not throttled, because fills complete at most
       every other cycle, which leaves the fill output free for replays in
       between.
     - planned: ``s4_replay_latency`` (``+test=latency``)
   * - S5
     - With level 0 set to one write slot, a level-3 victim that inherits
       level 0 takes that slot until its B, and a second inherited victim
       waits for it although level-3 slots are free. A real level-0 write is
       blocked the same way.
     - serious
     - A write always holds a slot of its own level. A victim with an
       inherited level issues even when its own level's slots are in use,
       keeping its inherited AWQOS and W priority.
     - planned: ``s5_inherited_slot`` (``+test=dependency``)
