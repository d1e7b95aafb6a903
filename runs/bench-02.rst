Bench 2: surviving mutants, inherited writebacks and the counter high half
==========================================================================

The last mutation test before this work left two survivors in the draw of 30
over all modules and two in the draw of 20 in control logic. They were a held
victim in the victim conflict check, a check bit of a fill encoder,
``'status == ISSUED'`` in the MSHR table and ``raise_valid`` at one MSHR. The
first is not covered here, and the draw of the current RTL no longer contains
it. Two gaps were also open in the bench. Inherited writebacks were left out of ``level0_lost_cycles``, and no
run brought a counter past 65,535, so ``CNT_HI`` was only ever read as 0. The
RTL was not changed for any of this. Every case below is in the bench, and
all 12 runs pass on the RTL of ``2ff03d7`` in both simulators.

Surviving mutants
-----------------

``'status == ISSUED' stuck at 1`` in ``mshr_table`` lets an MSHR take R beats
before its read has issued, or after both beats of it have arrived. Only a beat
whose ID names no outstanding request shows it. *Rottnest-MSHR interface*
(AXI4 manager) gives the outcome, which is that the beat is ignored, so it is
tested. The fabric model can now send beats and B responses for IDs with
nothing outstanding, and ``stray_responses`` (errors run) sends them in three
ways. The first goes to every ID while one MSHR waits on a held writeback and a
victim waits for a write slot. The second sends both beats to every ARID
while all 32 MSHRs wait on held writebacks. The third goes to a read whose fill
waits at the port. The mutation test draws one entry (entry 18 here), so the
first version, with only one MSHR waiting, missed it. The second way catches it
at any entry.

``raise_valid stuck at 1`` raises an MSHR's effective level on any hit at the
allocation stage. *Rottnest-MSHR interface* (Effective levels) says that a miss
marked for replay does not count. A marked miss meets a valid MSHR of its line
only when the slice drops the line after its fill and misses on it again while
the marked miss still waits behind a blocked queue head. ``marked_replay_level``
(merge run) builds that case for each of the eight level-3 MSHRs. Level 0 is
blocked for want of an MSHR with a level-0 miss of the line queued behind the
head. The level-3 fill then transfers and marks it, a new level-3 miss of the
line allocates again while three level-2 reads hold the AR places, and the
marked miss is then replayed through the new MSHR. The new MSHR's read must go
out at ARQOS 0.

``check[3] inverted`` in the fill encoder of group 5 (lanes 5 and 13) turns
every stored word of those lanes into a word with one error, which is
corrected silently. *Rottnest-MSHR interface* (Errors) says that a correctable
error has no visible effect, and the injection register reaches lane 0 only. A
second flipped bit in lane 5 would make the fault visible, but that needs a
write into the macro model from the bench. A bench that binds a module into
``fakeregfile_32x46`` to flip stored bits worked on the RTL and caught the
mutant, as well as a check-bit fault in a victim encoder. The sign-off design
check refuses it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 48 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/rottnest_mshr_tb.sv:6 bind fakeregfile_32x46

The case was therefore not committed. No legal input reaches this mutant, so
it stays a survivor. A check-bit fault in any fill lane but 0, and in any
victim lane but 0, is not detected by the bench.

Inherited writebacks
--------------------

Every run now calibrates an inherited write. A level-3 victim is held back by
its level's single write slot, and a level-0 miss of its line arrives. The
interval runs from that miss's transfer to the victim's AW transfer, and the
idle latency is 6 cycles. A sample qualifies under the same rules as a plain
write, and the miss must also have arrived alone at level 0. The level-0 run
adds a phase in which levels 1 and 2 keep the write channel busy while 24
level-3 victims, held back by one write slot, inherit level 0. The worst loss
goes into ``level0_lost_cycles`` and is also printed as
``level0_inherited_lost_cycles``. A copy of the RTL, kept out of the
repository, whose drain arbiter orders victims by their own level while AWQOS
still follows the effective level, gave 115 in the level-0 run. This shows
that the figure responds to a real loss.

Counter high half
-----------------

``counter_high_half`` (ring run) keeps a level-0 read at the AR port, a level-0
W beat at the W port and level-0 fills in the output places, with a level-3
request waiting behind each. This lasts 22,200 cycles. ``C[3][0]`` then reads
66,643, that is 3 x 22,200 plus 43 charges from the set-up, with
``CNT_HI = 1``. A read of ``CNT_HI[12]`` after ``CNT_LO[13]`` returns the high
half of ``C[3][1]``, as the single snapshot requires. The ring run's watchdog
is raised by 25,000 cycles, and the run now takes about 2 s instead of 1.1 s.
Saturation at ``2**32 - 1`` was not reached. At most 4 charges a cycle need
more than ``2**30`` cycles, and no register loads a count, so no run of the
bench's length can reach it.

Results
-------

The "before" column is the bench and mutation test before these cases, and
the "after" column is the bench of ``8027847`` on the RTL of ``2ff03d7``.

==================================  ============  ===============================
item                                before        after
==================================  ============  ===============================
runs passing, sign-off simulator    12 of 12      12 of 12
runs passing, four-state simulator  12 of 12      12 of 12
mutants caught, all modules         28 of 30      29 of 30
mutants caught, control logic       18 of 20      20 of 20
``level0_lost_cycles``, worst run   2             1
inherited writes measured           1, unused     19 (level0 16, dependency 1,
                                                  random seed 1 2)
``level0_inherited_lost_cycles``    not printed   1
``CNT_HI`` read above zero          no            yes (``C[3][0]`` = 66,643)
==================================  ============  ===============================

The mutation test of ``8027847`` on the RTL of ``2ff03d7`` reports:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 473 s
           note: survivor 14 (all): rtl/secded_encode.sv:46: fill_buffer.g_group[5].u_encode.check[3] inverted

``'status == ISSUED'`` is caught by the errors run and ``raise_valid`` by the
merge run. The earlier run of the same test, before the second way was added
to ``stray_responses``, still listed ``'status == ISSUED'``.

On the flat netlist of the mutation test, all 12 runs pass with no mutant on.
The synthesized netlist in ``build/synth`` is that of ``2ff03d7``. Flattened as
the sign-off's gate-level simulation flattens it, it passes all 12 runs from
two random starts and from all ones, 36 runs in all. The ring run takes 10 s
there. The routed netlist was not simulated with these cases.
