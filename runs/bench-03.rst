Bench 3: seeds of the random runs
=================================

The slice driver and the fabric model each draw their stimulus from a
64-bit generator, which the testbench top seeds from ``+seed``. Both
modules also set their generator to a constant in their own initial block.
The order of initial blocks at time 0 is free, and the two simulators took
opposite orders, so the outcome of a seed depended on the simulator. A probe
run that printed both generator states at 0 and 1 ns gave:

==================  ==========================================  ================================
simulator           state after time 0, before the change        effect of ``+seed``
==================  ==========================================  ================================
four-state          the modules' constants                       none: every seed gave the same
                                                                 traffic
sign-off's bench    the top's values (seed 1 when none given)    each seed its own traffic
==================  ==========================================  ================================

Since ``f5098ac`` only the top sets the generators. Sign-off's bench keeps
its stimulus: 11 of its 12 runs give the same logs as before apart from the
new digest line, and the dependency run changed only by its new case. The
four-state simulator now gives every run the traffic that sign-off's bench
gives it, with equal traffic digests in all 12 runs.

Seed check
----------

The testbench folds every transfer at the ports (cycle, channel and
payload) into a 64-bit digest and prints it at the end of a run. ``make
seed-check`` runs ``+test=backpressure`` at seeds 1, 2 and 1 again. The
backpressure run has a fixed set of lines, so only the generators can tell
its seeds apart. On the testbench with the digest but with the constants
still in place:

.. code-block:: text

   seed 1: traffic digest 805132e05fde28ea
   seed 2: traffic digest 805132e05fde28ea
   seed 1-again: traffic digest 805132e05fde28ea
   FAIL: seeds 1 and 2 gave the same traffic

and at ``f5098ac``:

.. code-block:: text

   seed 1: traffic digest e8ee595a7df19e21
   seed 2: traffic digest 1bd2c387e58a5d07
   seed 1-again: traffic digest e8ee595a7df19e21
   PASS: seeds 1 and 2 gave different traffic, and seed 1 the same twice

Seed runs
---------

``+test=random`` and ``+test=backpressure`` ran at seeds 1 to 24 in the
four-state simulator on release 1.0's RTL and on release 1.1's patched
copy, one run at a time.

=================================  ========  ===========  ======  ======
reference model                    RTL       seeds        passed  failed
=================================  ========  ===========  ======  ======
before the change, random          1.0, 1.1  1 to 24      21      3
before the change, backpressure    1.0, 1.1  1 to 24      24      0
``f5098ac``, both runs             1.0, 1.1  1 to 24      48      0
first corrected model, both runs   1.0, 1.1  25 to 100    152     0
=================================  ========  ===========  ======  ======

Each row counts the runs of one release, and both releases gave the same
counts. The three failures were random seeds 6, 8 and 15, on both releases:

.. code-block:: text

   BENCH FAIL cycle 4734: AWQOS 3 for line 11a5c33c7e, own level 1, most critical waiting level 1
   BENCH FAIL cycle 4100: AWQOS 3 for line 1125e33c58, own level 1, most critical waiting level 1
   BENCH FAIL cycle 4877: ARQOS 2 for line 13e5c33c4e, own level 2, most critical waiting level 2

In seed 6 a level-1 victim has a level-3 MSHR of its line waiting on it, with
four targets. A level-0 miss of the line hits that MSHR with level 0's park
register taken, so it goes to the replay register and is replayed at once
(miss at cycle 4728, replay at 4733). The victim's AW follows at 4734 with
``AWQOS`` 3. Seed 15 is the same case with a level-1 miss, and the read that
issues after the victim's B response. *Rottnest-MSHR interface* (Effective
levels) counts every miss that has hit the MSHR at the allocation stage,
also one that went to a replay register, and keeps the level until the MSHR
frees. The victim takes the effective levels of the MSHRs that wait on it.
The model bounded both QoS values by the misses still waiting, so it was
stricter than the interface, and the RTL was right. The victim's one-cycle
lag that the same section allows is not involved: it delays a rise and
never lets the QoS pass the bound.

The model now bounds ``AWQOS`` by every miss of the line since the victim
arrived, and ``ARQOS`` by every miss since the line's last fill, replayed
ones included and marked ones not. The second change also removes a
leniency: a marked miss still unanswered used to count. The rows of seeds
25 to 100 ran on the first form of the correction, before that. The directed
case ``replayed_miss_level`` (dependency run) builds the case of seed 6 and
then checks that both the write and the read issue at QoS 3. With the model
from before the change it fails twice:

.. code-block:: text

   BENCH FAIL cycle 3906: AWQOS 3 for line 29a5c33c58, own level 1, most critical waiting level 1
   BENCH FAIL cycle 3921: ARQOS 3 for line 29a5c33c58, own level 3, most critical waiting level 3

No run failed on the RTL, so ``tb/pending_runs`` is empty. The sweep holds
each run to that list: a failing run must be listed with its message, and a
listed run that passes fails the sweep. The sweep was seen to fail on an
unlisted failure, on a listed run that passed and on a listed run with
another message. Sign-off keeps the name ``tb/pending`` for a list of its
own beside ``signoff/pending`` and refuses to run with both, so the
testbench's list has another name.

Random seed 15 replaced seed 2 in the bench list of ``design.json``. It
gives 5 inherited-write and 1 replay-at-once samples of the level-0 bound,
where seed 2 gives none, and it reaches the read that showed the ``ARQOS``
bound. The list stays at sign-off's twelve runs.

Sign-off's checks of the sources
--------------------------------

A clean clone of ``da038f6`` ran design, bench, coverage and mutants on
both configurations (``signoff run -j 2 CONFIG --only
design,bench,coverage,mutants``, side by side, beside the audit sessions of
``signoff-12``), with seed 15 in the bench list. Both ended SIGNOFF PARTIAL
with 4 passed and nothing failed:

==============================  ========================  ========================
item                            release 1.0               release 1.1
==============================  ========================  ========================
design                          14 of 14                  14 of 14
bench                           16 of 16, 178 s           16 of 16, 178 s
coverage, lines                 99.5% (855 of 859)        99.4% (945 of 951)
coverage, branches              98.5% (393 of 399)        98.0% (402 of 410)
mutants, all                    29 of 30, survivor 14     29 of 30, survivor 13
mutants, control logic          20 of 20                  20 of 20
==============================  ========================  ========================

The survivors are those of ``signoff-11``, a check bit of the fill encoder
of group 5 and ``group_read_done[1]`` stuck at 1 in the ECO's
corrected-error logic. No bench figure changed on either configuration: fill
and writeback intervals 2 cycles, fill latency 4 cycles,
``level0_lost_cycles`` 0 (at most 1 over the runs) and
``level0_inherited_lost_cycles`` 1. Sign-off's gatesim then ran the new
bench on each configuration's synthesized and final netlists, from the
layouts that ``signoff-12`` had rebuilt (``signoff run -j 2 CONFIG --only
gatesim``, side by side): 24 of 24 items passed on each, in 670 and 692 s.
``signoff-12`` itself judged the bench of ``a1ef491``.
