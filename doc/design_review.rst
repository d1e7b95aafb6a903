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

A bench case is named as ``tests/cases/<case>.svh`` within the run that
calls it (``+test=<run>``). Every such run passes on the RTL of commit
1d788b6. The protocol models are run by ``make model``, and ``make
model-switches`` puts each fault back and expects its failure.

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
     - ``r1_victim_race`` and ``model_victim_with_miss`` in
       ``+test=dependency``. Both protocol models fail when victims queue
       (``make model-switches``).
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
     - ``r2_merge_window``, ``r2_fifth_miss``,
       ``model_merge_in_grant_cycle`` and ``model_replay_register_full`` in
       ``+test=merge``. Both protocol models pass (``make model``), and the
       pipeline model fails when the target list is copied at the grant.
   * - R3
     - A level-0 miss merges into a level-3 MSHR whose read waits on a
       level-3 victim, while level-1 and level-2 writebacks fill the write
       channel. The victim, and so the read, wait without bound.
     - serious
     - Effective levels. An MSHR takes the most critical level of the
       misses that hit it for AR order, ARQOS and the counters, and passes
       it to the victim it waits on.
     - ``r3_inheritance`` in ``+test=dependency`` (AWQOS and ARQOS 3 after
       the level-0 merge), and ``level0_lost_cycles`` of ``+test=level0``
       (1 against 4). Planned: the 4-cycle bound for an inherited
       writeback, which the testbench does not yet measure, because it
       calibrates no idle latency for that kind.
   * - R4
     - Free-entry and free-target vectors registered a cycle early give the
       last entry to two back-to-back level-0 misses, or the last target to
       two merges.
     - serious
     - The vectors are computed from the tables' next state, with this
       cycle's pick included.
     - ``r4_last_entry``, ``r4_last_target`` and
       ``model_back_to_back_merge`` in ``+test=merge``. The pipeline model
       fails when the vectors are registered early
       (``make model-switches``).
   * - R5
     - A writeback answered with SLVERR frees its victim, and the waiting
       MSHR reads the old line and delivers it unflagged. An uncorrectable
       victim lane has no visible outcome.
     - serious
     - A B error or an uncorrectable lane sets the sticky error register
       and flags the writeback error on every MSHR that the victim releases.
       An uncorrectable lane is written with its strobes cleared.
     - ``r5_writeback_error`` in ``+test=errors``
   * - R6
     - A core reset of three cycles is missed by the 200 MHz ring side, and
       software reads cleared counters as if they had accumulated.
     - minor
     - A status bit is set by every core reset and cleared only by a ring
       write, and the specification states the minimum reset length.
     - ``r6_short_core_reset`` in ``+test=core_reset``
   * - R7
     - About 1,700 macro inputs need some 50 ps of hold at FF. With BUFx2
       only and scan hold repair, hold buffers reach 8.6 to 10% of cell area
       against 7%.
     - serious
     - Hold repair may use HB1xp67 to HB4xp67, each macro's clock pins join
       the leaf net of the flops that feed it, and the budget is split
       between macro inputs, scan and ports (4.2% estimated).
     - planned: a hold-area script on every routed run, from the first
       routed run, since no run has been routed yet
   * - R8
     - The locked ceiling of 160,000 cells lets a netlist of up to 240,000
       cells pass the size check, beyond what sign-off fits on this machine.
     - minor
     - None to the limit, which is twice the estimate because synthesis
       settings alone move the count by half. The trial synthesis counts the
       cells against the machine's fit of about 110,000 and sets
       ``ENTRIES_PER_LEVEL``.
     - synthesis report of ``make synth``: 71,204 cells at
       ``ENTRIES_PER_LEVEL`` = 8, so the parameter stays 8 (specification,
       Sizes)
   * - R9
     - Macros turned R90 to face north or south put their M4 supply stripes
       parallel to the M5 straps, which then never connect, and unrotated
       pairs in a row need 15 pin channels.
     - minor
     - Each lane pair is an unrotated 2 x 2 block, fill column R0 with pins
       west and victim column MY with pins east, with the datapath in the
       channels on the pin sides and M5 straps across the M4 stripes.
     - ``scripts/check_floorplan.tcl`` on every placed design in CI (macro
       orientation, keep-outs, pin sides), passing. Planned: the supply
       connection of every macro, by the sign-off power grid and ir checks
       on the first routed run.
   * - R10
     - The flip-flop estimate left out the victim queues (4,944 flops) and
       understated the area.
     - minor
     - The queues are gone with R1. The estimate of about 12,000 flip-flops
       stood until the trial synthesis, which gave 15,330. The outline is
       therefore sized from the synthesized netlist, with each flip-flop at
       its scan flop's area.
     - synthesis report of ``make synth`` and the outline printed by the
       floorplan script (specification, Floorplan)
   * - R11
     - The static drop was to be judged at the typical corner, while the
       targets hold at SS.
     - minor
     - The locked limits judge the drop at SS.
     - planned: the sign-off ir check at SS on the first routed run. A
       static drop analysis at placement gives 1.6% worst, an estimate.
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
     - ``s1_fill_race`` and ``model_miss_at_fill_transfer`` in
       ``+test=merge``. The message model fails when the slice keeps the
       miss (``make model-switches``).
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
     - ``s2_stale_after_error`` in ``+test=errors``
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
     - ``s3_park_full`` and ``model_replay_register_full`` in
       ``+test=merge``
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
     - ``s4_replay_latency`` in ``+test=latency``, and
       ``fill_latency_cycles`` of 4 in every run
   * - S5
     - With level 0 set to one write slot, a level-3 victim that inherits
       level 0 takes that slot until its B, and a second inherited victim
       waits for it although level-3 slots are free. A real level-0 write is
       blocked the same way.
     - serious
     - A write always holds a slot of its own level. A victim with an
       inherited level issues even when its own level's slots are in use,
       keeping its inherited AWQOS and W priority.
     - ``s5_inherited_slot`` in ``+test=dependency``

Changes after the plan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - C1
     - At placement the input ``slc_fill_ready`` ran through the whole match
       stage in the cycle of the fill transfer (-26.4 ps at SS), although a
       slice input has only 541 ps inside the block.
     - serious
     - The fill transfer is registered. The MSHR still frees at the transfer
       edge, and in the next cycle the registered entry and line mark the
       queued misses of the line, release its parked misses and send a miss
       of that line at the stage to the replay register. Nothing changes at
       the ports but replay order and ready timing where a miss meets a fill
       transfer, which the interface leaves free.
     - the allocation pipeline model at the new timing, with the switches
       ``LIVE_PARK_RELEASE`` and ``UNMARKED_ARRIVAL`` that fail without the
       rule (``make model``, ``make model-switches``), and every bench run
   * - C2
     - A victim of a line whose earlier writeback failed and is held while
       the error register is busy set ``STATUS.protocol_error``, although
       that victim is legal (the held victim's B has come). Found by a
       surviving mutant.
     - minor
     - Held failed victims are left out of the victim protocol check.
     - ``protocol_error`` in ``+test=dependency``, which failed on the RTL
       before the fix
   * - C3
     - The first whole sign-off run missed setup by 58.9 ps at SS from
       ``axi_wready`` to the enable of a W queue slot's clock gate. An input
       port's budget leaves too little time for a clock-gate enable, whose
       gate takes the clock 160 to 190 ps ahead of the registers.
     - serious
     - Each skid slot of an output queue takes every push at its tail, stored
       or not, and the output register's payload gate opens whenever a load
       may happen, with the ready input selecting new or held data. The
       ports see no change.
     - every bench run and the mutation test at ``2ff03d7``; sign-off slack
       in ``signoff-02`` and ``signoff-04`` (+44.2 ps at SS)
   * - C4
     - In the fourth whole sign-off run the 32 macros drew 234.8 of the
       block's 256.2 mW at SS, because the macro's Liberty view charges
       1.345 pJ on every edge of each clock pin and both clocks ran every
       cycle. The static drop read 5.48% on VDD and 5.71% on VSS, against
       2.5%.
     - serious
     - Each macro's read and write clocks pass their own clock gate in
       ``sram_1r1w_32x46``, enabled by the macro's read and write enables,
       with ``scan_en`` on the test enable. The macro acts only with an
       enable high and holds its read data otherwise, so no stored or read
       value changes. The layout gives the 64 gates the ICGx4 cell on
       chains of their own, because the X1 cell drove a macro clock pin with
       a 329 ps slew at SS, above the pin's 227 ps limit, and clocked the
       macro 40 to 80 ps late.
     - every bench run, each of which fails with a read gate on the write
       enable, a write gate on the read enable, or a read gate one cycle
       late; the power and ir checks of sign-off. No bench run fails with a
       gate left open or its test enable tied low, because the macro model
       ignores extra edges and no scan chain passes a macro.
   * - C5
     - Release 1.1's corrected-error report was read against the
       requirements, the specification and the interface before it was
       built, with cases at the limits below. The release bench on the
       patched RTL fails ``+test=ring``, ``+test=core_reset`` and
       ``+test=ring_reset``, because ``ID`` reads revision 2 and address
       0x18 now answers with status 0, and no bench run reads the new
       registers.
     - serious
     - The bench patch of the ECO checks revision 2, moves the absent
       address to 0x1B, models the three registers and adds the run
       ``+test=corrected``.
     - sign-off's bench check on the patched sources (16 of 16 items, CI
       at ``bcf44b0``), and ``make eco-white-box`` (seeds 1 and 2 pass at
       ``48f2107``)
   * - C6
     - A corrected lane 15 of a fill read in cycle 1 is registered next to
       group 7 at the east end (x about 350 um) at the end of 3, and in
       cycle 4 had to cross about 300 um to the counts at the west end
       through a 16-input sum, a 17-bit add and the saturation and clear
       selects: 700 to 800 ps or more of the 901 ps period by estimate.
     - serious
     - The sum of each buffer's flags, the lowest flagged lane and the
       buffer line are registered before they reach the counts, so the
       counts take a fill read at the end of 5 and a drain beat one cycle
       later than the flags. The interface states the count windows in port
       terms, which leave room for the stage.
     - setup of ``eco-03`` at SS: the victim count still misses by 45.4 ps
       in the flow's timing
   * - C7
     - Placed at the centroid of all its pins, a lane's flag flop could be
       pulled from its decoder towards the sum at the strip's centre. Its D
       input settles as late as the uncorrectable flag, which leaves about
       109 ps in the fill read stage.
     - serious
     - The ECO's placement takes each new cell to the pins that drive it
       before the cells that it drives, so a flag flop sits at its lane's
       decoder, and the stage reports each flag flop's distance to its
       decoder.
     - the placement report of ``eco-03``: the farthest new flops from
       their sources are the sum registers, which gather all 16 lanes,
       not the flags
   * - C8
     - The three new registers, decoded after the interference counters on
       the core-register read mux, would have put three more multiplexer
       levels on the counter value, which comes about 150 um from the
       acknowledge register.
     - minor
     - The new registers come first on the read mux, and the counter value
       stays on the last level.
     - setup into ``registers.ack_rdata``: -54.3 ps in ``eco-03``, through
       a released decode that the patch taps (C12)
   * - C9
     - "Corrections that come in together" and a count time with only an
       upper bound could not be checked at the ports, since a fill waiting
       in a skid place is counted before a drain whose W beat leaves first.
     - minor
     - The interface gives each correction a window in port terms (after
       its last R beat or its victim's transfer, and by the end of the
       cycle after its fill or W beat is first presented), and lets either
       correction be recorded first where windows overlap.
     - ``+test=corrected`` and the window checks of every run
   * - C10
     - A write clears a count, so a correction counted between software's
       read and its clearing write is not reported.
     - minor
     - Kept, and stated in the interface. A write that subtracted the value
       read would keep such corrections, at the cost of a subtractor in the
       count path. The counts serve as a rate, and the first record still
       names the cell.
     - ``tests/cases/corrected_clears.svh`` in ``+test=ring``
   * - C11
     - The specification's flop counts and chain lengths are release 1.0's,
       and nothing showed that the new flops join the scan chains.
     - minor
     - Release 1.1's counts are given in its run record. The ECO stitches
       the new flops into the nearest chains.
     - the scan flush (15,480 flops on 16 chains of 966 to 968) and the
       four-state reset runs on the routed netlist of ``eco-03``, which
       pass
   * - C12
     - In the ECO's first trial layouts the new logic missed setup at SS by
       200 to 640 ps. The copied core-register read multiplexer ran from the
       address register through the released decode and a chain of priority
       selects, and each count ran from the address decode through the clear
       select into a 16-bit add with a ripple carry, all in cells of the
       smallest size spread over the new rows.
     - serious
     - The selects of the read multiplexer, of the answer's status and of
       the new registers' clears are registered when the access starts, the
       read data is an OR of registers gated by exclusive selects, the clear
       selects after the add, and the add takes the upper bits' increment
       from the count alone. The ports see no change.
     - every bench run of the ECO; setup of ``eco-03`` at SS: -54.3 ps
       (from -640 ps in the first trial), not met; met in ``eco-08`` (C14)
   * - C13
     - The ECO's scan step put each new flop into its chain at the first pin
       after the flop before it. Where that pin was the input of a chain
       buffer that also drove functional loads, the loads took the new
       flop's output: in ``eco-01`` the interference counters, the W queue
       data and the victim state had other next states than the patched RTL.
     - serious
     - A new flop goes in at the next flop's scan input, and the chain's
       buffers stay as they are.
     - routed equivalence in CI (NOT-EQUIVALENT on ``eco-01``) and
       sign-off's equiv check (1,236 registers differed on ``eco-01``);
       both pass on ``eco-02``
   * - C14
     - The rest of ``eco-03``'s setup miss came from the layout. The patch
       hung 19 new pins on a released INVx1 of the register decode (282 ps
       slew), the patch's gates were mostly RVT, and hold repair at a 12 ps
       margin, above the release's own worst hold in the flow, padded
       released paths along the whole strip with about 1,830 hold buffers.
     - serious
     - A released net with five new pins or more drives them through a new
       buffer, the patch's gates are SLVT, delay cells are kept out of setup
       repair, and hold repair uses a 9 ps margin and pads only the ends
       that miss it.
     - ``eco-08``: setup +0.6 ps at SS in the flow, 62 hold buffers,
       1,282 cells added and 5,448 nets rerouted (``runs/eco-08.rst``);
       in sign-off's timing (``signoff-09``) setup +16.8 ps at SS and hold
       +6.4 ps at FF
   * - C15
     - ``make eco-views`` passed the ECO's layout folder to the views
       targets, but the release's database and GDS reached them through the
       environment and won over the folder's defaults, so the first views
       of release 1.1 were written from the release's database.
     - serious
     - The views targets are given the ECO's database and GDS by name, and
       ``make eco-views`` ends by checking that the manifest names the
       ECO's final database (``make eco-views-database``).
     - the guard failed on the manifest of the wrong views and passes on
       the views of ``eco-08``, whose manifest names
       ``build/eco/layout/7_final.odb``
   * - C16
     - A fault that holds group 1's read-done term of the corrected flag
       at 1 counts a correction of lane 1 or 9 in every cycle after a fill
       read of a corrected word. Only lane 0 can be corrupted from the
       ports (``ERR_INJECT``), so no port-level run fails on it, and it
       survives sign-off's mutation check.
     - minor
     - None in the design. The white-box run, which plants flips in every
       lane, fails on it.
     - ``+test=corrected`` (``make white-box``): fails on the fault
       at its first multi-lane case ("fill read, every lane: CORR_FILL
       0048, expected 0014"); the four-state simulator's ``+test=random``
       fails on it too, with CORR_FILL unknown at the end of the run, since the
       macro output is unknown before its first read. Survivor 13 of
       sign-off's mutants check in ``signoff-09``
   * - C17
     - The generators of the slice driver and the fabric model were set to
       constants in their own initial blocks. The four-state simulator ran
       those after the testbench's seeding, so every ``+seed`` of a run gave
       the same traffic there, while sign-off's bench check ran them in the
       other order. Once seeds took effect in the simulator, random seeds 6,
       8 and 15 failed, because the reference model bounded ``AWQOS`` and
       ``ARQOS`` by the misses still waiting, while the interface keeps a
       replayed miss in the effective level of its MSHR and of the victim
       that the MSHR waits on.
     - minor
     - None in the design. The testbench alone seeds the generators, so
       both simulators give one seed the same traffic, and the model bounds
       the levels by every miss that reached the MSHR or the victim,
       replayed ones included.
     - ``make seed-check`` (failed on the unseeded testbench with equal
       traffic digests at seeds 1 and 2), ``replayed_miss_level`` in
       ``+test=dependency``, and ``make seed-sweep`` (``+test=random`` and
       ``+test=backpressure`` at seeds 1 to 24)
   * - C18
     - A level-2 miss allocates MSHR 16 while ``axi_arready`` is held low.
       Its AR is granted and waits at the port, and the fabric sends two R
       beats with ``axi_rid`` 16. The MSHR counted as issued from its grant,
       so it took the beats, and its fill went out with their data and no
       error flag. The real beats that follow the AR would then name a freed
       MSHR or one reallocated to another line.
     - minor
     - An MSHR takes R beats only after its AR has transferred. A flag of
       each MSHR is set from the registered AR transfer and cleared at
       allocation.
     - ``beats_before_address`` in ``+test=errors`` (on the RTL before the
       fix: "fill of line 30a5c33c5a shown after R beats for MSHR 16, whose
       AR waits for axi_arready"), and ``beats_in_every_mshr`` there, which
       sends stray beats to every MSHR while its AR waits and again after
       its last beat and catches the two mutants of the fix that the first
       case let survive in ``signoff-13``
   * - C19
     - Nine level-1 misses fill level 1's eight MSHRs and block it. MSHR 8's
       fill transfers in cycle T together with a level-0 miss, which is at
       the stage in T+1, while level 1's head waits behind it. Level 1 is
       released in T+1, but its blocked flag clears only at the end of T+1,
       so the cycle was charged to no counter and ``C[1][0]`` read 0.
     - minor
     - A level blocked for want of an MSHR counts as waiting from the cycle
       in which one of its MSHRs is free, as the stage releases it.
     - ``released_level_charge`` in ``+test=ring`` (on the RTL before the
       fix: "C[1][0] reads 0, 1 expected")
   * - C20
     - A core register read is answered just before a ring edge, and the
       shortest core reset starts about 3.7 ns later. After the reset, the
       request is still raised, so the core side answered it with status 1
       two cycles out of reset, about when the node captured the answer
       word under the acknowledge that its synchronizer still showed. The
       node could send a mix of the data and zeros with status 0.
     - serious
     - A request left raised after a core reset is answered from the 16th
       ``clk`` cycle out of reset, at least 19 cycles (17.1 ns) after the
       acknowledge fell, against two ``ring_clk`` periods (10 ns) in which
       the node's synchronizer can still show it. Feeding the node's
       synchronized acknowledge back to the core side was not enough, since
       an acknowledge in the node's first stage is not seen there.
     - White-box check ``handshake_words`` and ``+test=answer_word`` (``make
       white-box``), which steps the reset across two ring periods: on the
       RTL before the fix, "answer word changed from 08888 to 10000 while
       the ring node held its acknowledge"
