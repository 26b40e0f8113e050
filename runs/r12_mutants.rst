r12: three surviving mutants of the top, looked at again
========================================================

The top's mutation check left six survivors in run r11, with 27 of 30
mutants caught over all modules and 17 of 20 in control logic. Run record
r06 had given up mutants 13 and 20 as hard to line up and mutant 98 as not
catchable. We went back to the RTL and the interface specification for these
three. Two of them are now caught by new phases of the top's testbench, and
the third stays a survivor for the reason given below. The RTL, the model
and ``design.json`` are unchanged, and the bench keeps its twelve runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - New case
     - Outcome (run r12)
   * - 13
     - Entry 3 of channel 1's command queue can no longer hold a command, so
       a lookup command pushed behind three others is lost
     - ``queue_fill`` in both ``slots`` runs
     - caught
   * - 20
     - A free of slot 45 (slot 13 of slice 2) never reaches the slot's
       control flops, so the slot stays allocated and closing and keeps a
       pending done rewrite
     - ``slot_reuse`` in the ``idle`` run
     - caught
   * - 98
     - Slot 6 drops its pending done rewrite whenever any slice's rewrite is
       taken
     - none
     - survives, not catchable under the specification

Mutant 13
---------

The queue between the lookup and each slice holds four commands, and the
mutant clears the valid bit of its last entry. A command is only lost when
the slice's own command queue of eight is full as well, so about twelve
commands must be outstanding on one channel. Lookups alone never get that
far, because the ingress and the slice's pins let them run only some eight
snippets ahead of the merges. Idle closes make up the rest, but only those
that land behind snippet commands stay queued, and the scanner sends an idle
close only while the top's queue holds at most one command. No run of the
bench took channel 1's queue beyond two entries, which we saw with a probe
in a scratch copy of the bench outside the repository.

``queue_fill`` starts each step with a core reset, which fixes the scanner's
phase. On channel 1, six flows of one packet are looked up back to back, so
that five of them close in one scanner round, and six more flows are kept
live. A stream of twenty one-beat hits on the live flows then starts 100 or
116 cycles ahead of the first idle record of a first step without the
stream. The idle closes fall in behind the stream's first commands, and the
queue fills up to its last entry. Moving the stream in steps of 4 cycles
showed that it works when it starts 92 to 128 cycles ahead.

With the mutant one snippet command is lost, and the slice pairs every later
snippet of the channel with the command of the one after it. The live flows'
records then come out with wrong packet counts, histograms and close
reasons, and the last ones never leave. The interface specification fixes
all of these (Top ports, Channel behaviour: every snippet of a sampled,
tracked flow counts its payload bytes into the flow's histogram; Flow
tracking, Lookup: a hit advances the packet count and the packet is
recorded; Top ports, Export record), and the model compares every field.

Mutant 20
---------

The export frees a slot when it writes the slot's record into its queue,
about 30 cycles after an idle close. The done rewrite of the closed flow's
table entry goes in the first read cycle of the channel that no lookup uses,
about 10 cycles after the close. So the slot is freed first only when
lookups take every read cycle of the channel across the close. The real
design then clears the pending rewrite at the free, and the flow's live
entry is left behind, which counts as invalid. With the mutant the rewrite
stays pending. If a new flow takes the slot before the rewrite runs, the
rewrite finds the new flow's entry with the slot's new generation and
position, and turns it done. The new flow's later packets are then skipped
although it is live on its own channel, where the specification asks for a
hit (Flow tracking, Lookup: live entry of this channel, slot still holds it).
Its record holds one or two packets with the idle reason instead of eight
with the window reason.

``slot_reuse`` also starts each step with a core reset, so that slice 2
hands out its slots in order. Sixteen flows take every slot, the one on
slot 13 goes idle, and the others get a second packet late enough to stay
live past the reuse. A burst of twelve one-beat hits keeps channel 2's read
cycles busy over the idle close. As soon as the idle record is out, a new
flow is sent ahead of the rest of the burst. It takes the freed slot 13 and
gets seven more packets 64 cycles apart, well inside the timeout of 8
rounds. Moving the burst in steps of 8 cycles showed that it must start 32
to 72 cycles ahead of the idle record of a first step without the burst. An
earlier burst holds the idle close up behind its own snippet commands, and a
later one leaves a read cycle free for the rewrite before the free. The two
steps start it 44 and 60 cycles ahead.

Mutant 98
---------

The mutant clears slot 6's pending rewrite when any rewrite is taken, so the
entry of a flow that was idle-closed on slot 6 can stay live until the slot
is freed, and is left behind after that. None of the bench's runs gets there
as it stands. In the ``scanner`` run slot 6 is idle-closed 22 times, and each
time its own rewrite is the first one taken (scratch probe).

A scratch case outside the bench makes it happen and shows the one
difference that reaches the ports. With a burst of lookups on channel 0 over
slot 6's close and a rewrite of slice 1 taken during the burst, a packet of
the closed flow sent after its record started a new flow with the mutant,
and the real design skipped it. The interface specification allows both
(Flow tracking, Idle closes: "A packet of a flow that arrives after its idle
close either is skipped or starts a new flow. Which of the two happens
depends on whether the entry's done rewrite has landed, and both outcomes
are correct."), and no section sets a time within which the rewrite lands.
The model refuses such a lookup for the same reason, as one that meets an
entry of unknown state.

A left-behind entry and a done one also differ in the replacement order of
their set (Flow tracking, Lookup: a way is replaced in the order invalid, or
left behind, or expired, then done, then untracked), but there too the
outcome depends on whether the rewrite has landed. Before the free, a lookup
takes the live entry of a closing slot as done (Flow tracking, Lookup: live
entry whose slot is closing), exactly as after the rewrite. So every
port-visible effect of mutant 98 is one that the specification leaves free,
and no check can rest on it.

Hand runs
---------

Each case ran in the simulator (seed 1) on the real RTL and on a
scratch copy of the mutated file, with a file list and a copy of
``tools/sim/bench_top.sh`` in a scratch build folder outside the
repository. For mutant 13 the copy of
``ffx_cmd_queue.sv`` has the mutation behind a parameter, and a copy of
``ffx_lookup.sv`` sets it on channel 1 alone. The mutated designs were
compiled with ``SYNTHESIS`` defined, which drops the top's own assertions as
the mutation check does. The slices' assertions stay in, and one of them
also fires on mutant 13, but every failing run below has its own ``BENCH
FAIL`` lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Real RTL
     - Mutant 13
     - Mutant 20
     - Mutant 98
   * - ``idle``
     - pass
     - not run
     - fail in both steps with the burst
     - pass
   * - ``slots``
     - pass
     - fail in both steps with the stream
     - not run
     - pass
   * - ``slots +busy_spacing=1``
     - pass
     - fail in both steps with the stream
     - not run
     - not run
   * - ``scanner``
     - pass
     - not run
     - not run
     - pass

The real RTL passed all twelve runs in the simulator. From its ``idle`` and
``slots`` runs:

.. code-block:: text

   slot reuse: burst at -1, idle record at 744, flow 00004949 on slot 13
   slot reuse: burst at 700, idle record at 744, flow 00005b5b on slot 13
   slot reuse: burst at 684, idle record at 747, flow 00006d6d on slot 13
   test idle: 125 records, 0 abort beats, 10452 cycles
   BENCH PASS

   queue fill: stream at -1, first idle record at 523
   queue fill: stream at 423, first idle record at 577
   queue fill: stream at 407, first idle record at 593
   test slots: 232 records, 0 abort beats, 13820 cycles
   BENCH PASS

Mutant 20 in the ``idle`` run:

.. code-block:: text

   slot reuse: burst at -1, idle record at 744, flow 00004949 on slot 13
   BENCH FAIL cycle 8459: record differs: seen hash 00005b5b ch 2 slot 13 count 2 reason 1 ...
   BENCH FAIL cycle 11244: 1 records and 0 open flows still due after 3000 cycles
   slot reuse: burst at 700, idle record at 744, flow 00005b5b on slot 13
   BENCH FAIL cycle 13136: record differs: seen hash 00006d6d ch 2 slot 13 count 1 reason 1 ...
   BENCH FAIL cycle 15924: 1 records and 0 open flows still due after 3000 cycles
   slot reuse: burst at 684, idle record at 747, flow 00006d6d on slot 13
   BENCH FAIL cycle 15988: model at cycle 15988: record of flow 6d6d of channel 2 never left
   BENCH FAIL: 5 errors

Mutant 13 in the ``slots`` run:

.. code-block:: text

   queue fill: stream at -1, first idle record at 523
   BENCH FAIL cycle 12058: record differs: seen hash 0000eddb ch 1 slot 6 count 6 reason 1 ...
   BENCH FAIL cycle 12103: record differs: seen hash 0000f2e0 ch 1 slot 11 count 5 reason 1 ...
   BENCH FAIL cycle 12123: record differs: seen hash 0000eedc ch 1 slot 7 count 6 reason 1 ...
   BENCH FAIL cycle 14584: 3 records and 0 open flows still due after 3000 cycles
   queue fill: stream at 423, first idle record at 577
   BENCH FAIL cycle 16111: record differs: seen hash 0000fdeb ch 1 slot 9 count 5 reason 1 ...
   ...
   BENCH FAIL: 13 errors

Sign-off check
--------------

The sign-off command ran the groups lock, design, bench, mutants and
coverage at 4 jobs, into ``build/signoff/mut_top``, twice. The first run
caught mutants 13 and 20 but lost mutant 10, the untracked buffer's choice
of victim, and so counted 28 of 30. That mutant shows only in the counters, and
the new phases had gone in ahead of the last counter check of their tests,
so their core resets cleared the counters before they were read. Both phases
now come after that check. Mutant 10 then failed both ``slots`` runs by hand
again (``ring out 1 0 0f10 00000005, expected 1 0 0f10 00000004``), and the
second run gave the figures below. Its verdict is SIGNOFF PARTIAL, since
``--only`` leaves the other checks out, and all five groups passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r11
     - Run r12
   * - Mutants over all modules
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - Mutants in control logic
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - Survivors
     - 13, 16, 20, 91, 97, 98
     - 16, 91, 97, 98
   * - Lines and branches covered
     - 99.65% and 99.06%
     - 99.65% and 99.06%
   * - Bench runs in Verilator, together
     - 15.8 s
     - 13.9 s

In run r12 the check caught mutant 13 with ``slots +busy_spacing=1`` and
mutant 20 with ``idle``. The survivors 16, 91 and 97 keep the reasons of run
record r06, and 98 keeps the one above.

Runtime
-------

The new phases add about 5,800 cycles to the ``idle`` run and 4,700 to each
``slots`` run, counted in the sign-off's runs in Verilator. The bench's total
time went down between the two sign-offs, which says more about the
machine's load than about the bench. In run r12 the three runs took 0.7 s,
1.3 s and 1.6 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles in run r11
     - Cycles in run r12
   * - ``idle``
     - 4,670
     - 10,452
   * - ``slots``
     - 9,150
     - 13,830
   * - ``slots +busy_spacing=1``
     - 7,600
     - 12,280

What was not run
----------------

The gate-level runs and every other group of the sign-off command were not
run, so the new phases have not been seen on a netlist. The mutated copies
were not run in Verilator by hand, only through the sign-off's mutation
check. Both cases work on the one slot and the one channel where the
surviving mutants sit, and the same cases on other slots and channels are
not run.
