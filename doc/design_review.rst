Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported faults that they could show, each with its failing case. A second
set of cases came from a later reading of the plan and the requirements. The
table keeps each case that held, the fix that went into the plan, and the
test, assertion or run that covers it. Runs are named by testbench
(``slice`` or ``top``) and test, and the assertions are those in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Count-bank reuse had no slack. With 8-beat snippets A, B and C back to
       back, A's last group was cleared on the edge where C's first
       increment landed, so C stalled or added to A's unmerged counts.
     - high
     - Counter update (clear ? 0 : count) + increment, with the group
       cleared on the edge that hands it to the sweep. A first beat at f
       needs its bank handed over by f+2. The command deadline of 10 cycles
       is a hard requirement.
     - slice ``bank_reuse`` (8-beat snippets back to back, first beats of
       bytes 0xE0 to 0xFF, commands at the deadline), ``command_deadline``
       assertion
   * - 2
     - At ``MERGE_W`` = 16 the spacing rule holds snippets shorter than 16
       beats, so 64-byte frames run at half rate, against the promised full
       rate.
     - high
     - Throughput is stated for snippets of at least S beats. The width is
       chosen by the sizing rule and the specification states the rate.
     - slice ``workload`` (16-beat snippets at 1000 beats per 1000 cycles,
       then 8-beat snippets at max(n, S)), top ``workload``
   * - 3
     - An idle close needed a read-only sweep, so at line rate idle closes
       starved or pushed merges past their deadline. Ignored snippets also
       cost a sweep.
     - high
     - Reduction runs on every merge sweep and each slot keeps its S and N
       in flops. An idle close returns the stored result. An ignored snippet
       clears its bank in one cycle.
     - slice ``ignore_idle`` (line-rate 8-beat snippets with ignored snippets
       and idle closes), ``merge_deadline`` assertion
   * - 4
     - With a window below 8, the packets after the window missed and were
       tracked again as new flows, giving several records per flow.
     - high
     - The packet that reaches the window rewrites the entry as done in the
       same frame. Done entries skip later packets without counting them.
     - top ``windows`` (windows 1, 2, 4 and 8 at full rate)
   * - 5
     - A late invalidation of a closed flow's entry could erase a new flow
       that had taken that way.
     - high
     - A live entry matches only when it stands at its slot's own table
       position and the slot is allocated and not closing. An entry at that
       position is always the one the slot's latest insert wrote, so the
       generation is compared only by the done rewrite, which is skipped
       when an insert replaced the way.
     - top ``scanner`` (new flow in the closed way, moved cycle by cycle over
       the close)
   * - 6
     - The idle scanner and a hit could close one slot in the same cycle,
       giving two records and a slot pushed twice into the free list.
     - high
     - One update port per slot. A hit in the same cycle wins and cancels
       the idle close. A closing slot is invisible to the scanner and done to
       lookups.
     - top ``scanner`` and ``idle`` (hits and window-closing hits against the
       close), assertions in ``ffx_free_fifo`` and ``ffx_slots``
   * - 7
     - A set with both ways live had no room for an untracked entry, so a
       third flow either evicted a live one or was counted on every packet.
     - medium
     - Nothing is written to a full set. The hash enters an 8-entry
       untracked buffer, searched by every lookup, so it is counted once.
     - top ``collide`` (two live flows and a third in their set), top ``ring``
       (counter)
   * - 8
     - A flow with no payload gives N = 0 and an undefined entropy.
     - medium
     - H = 0 for N of 0 or 1.
     - top ``idle`` (header-only flows closed by timeout), top ``windows``
       (closed by window)
   * - 9
     - A flow seen on a second channel merged its bytes into another flow's
       slot in the other slice.
     - medium
     - The entry holds the channel. A hit from another channel is skipped
       and counted.
     - top ``collide`` (one flow on two channels)
   * - 10
     - A 7-bit payload offset could not express a snippet with no payload.
     - medium
     - The offset is 8 bits. An offset at or beyond the snippet's length
       means no payload.
     - slice ``offsets`` (0, 127, 128 and 255 on 16-beat snippets, offsets
       near the length of 1 to 16 beats)
   * - 11
     - The configuration was lost when only one domain was reset.
     - medium
     - The whole configuration is sent again whenever either domain leaves
       reset, and the core holds reset values until it arrives.
     - top ``resets`` (each domain alone and both, in mid-traffic), top
       ``crossing``
   * - 12
     - A channel reset in mid-snippet counted the tail of a snippet as a new
       one.
     - medium
     - After a core reset the ingress discards beats up to the next
       ``tlast``.
     - top ``resets`` (core reset in mid-traffic)
   * - 13
     - Two channels reading and writing one set in a frame could both insert
       into the same way.
     - medium
     - A read of a set with a write pending sees it by forwarding.
     - top ``collide`` (flows of one set on channels 1 and 3, a done write
       and a read of the set in one frame, and two new flows of one set on
       channels 1 and 2 that are inserted in one frame; with the forwarding
       cut the run fails on seven records).
   * - 14
     - Inter-arrival times overflowed, and record fields past the packet
       count held stale data.
     - low
     - Inter-arrival times saturate at 65535. Fields past the count are 0.
     - top ``workload``, ``windows`` and ``backpressure`` (saturating gaps,
       flows of 1 to 7 packets), each record checked bit by bit
   * - 15
     - The per-slot state and the slice's cell area were underestimated, so
       the outlines were too small.
     - low
     - Per-slot state is about 100 bits. The outlines follow from the
       synthesized area (plan, "Floorplans").
     - placement runs r01 and r02 and the first top placement (plan,
       "Floorplans")
   * - 16
     - Done and untracked flow-table entries never expired, so a later flow
       with the same hash was skipped for good.
     - high
     - Done and untracked entries carry a round stamp, renewed when their
       flow is seen, and expire after the idle timeout. A scrubber clears
       them in unused table cycles before the stamp wraps.
     - top ``idle`` (done entry expires, a renewed one stays), top ``collide``
       (untracked entry expires), and the top's directed ``wrap`` run
       (``make check-wrap``), which preloads the round counter a few rounds
       before its wrap: a done entry closed in the last round before the
       wrap expires after the timeout, a renewed one stays, and entries left
       idle are cleared by the scrubber before the counter comes back to
       their stamp. It fails on a lookup without the wrap term and on a
       scrubber that never clears.
   * - 17
     - At ``MERGE_W`` = 16, a 16-beat snippet followed by an 8-beat one put
       the second merge five cycles past its deadline.
     - high
     - A last beat is accepted only S cycles after the previous last beat.
     - ``merge_deadline`` assertion, slice ``workload`` (16-beat stream
       straight into 8-beat snippets), mixed 8 to 16-beat snippets in
       ``bank_reuse``, ``stale``, ``reset`` and ``random`` (seeds 1 to 3)
   * - 18
     - A core reset between the two beats of a record joined the half record
       to the next one at the receiver.
     - medium
     - A flag that survives a core-only reset remembers the open record, and
       an abort beat with ``tlast`` ends it after the reset.
     - top ``abort`` (core reset alone gives one abort beat, the others none)
   * - 19
     - A run of idle closes between back-to-back 8-beat snippets delayed the
       next sweep by a cycle for each idle close, and merges missed S + 7.
     - high
     - Idle closes wait in a queue of their own in the sweep and ride any
       issue slot but a sweep's last group, behind a sweep that closes or
       merges their slot.
     - top ``slots`` at full rate, slice ``ignore_idle`` (runs of four idle
       closes between back-to-back 8-beat snippets, and idle closes queued
       ahead of closing sweeps), ``merge_deadline`` assertion

1.1 GHz grade
-------------

The faster grade was planned after release 1.0, and its plan was reviewed
in the same way. That review numbered its cases 11 to 15, after the plan's
first ten, and they keep those numbers here as G11 to G15. The change that
the grade then made to the microarchitecture (the reduction stage under
``FFX_GRADE_1G1`` and the pipeline flops of the scan stitch) went to one
reviewer who had no part in it, with the requirements and the change. The
reviewer ran the released benches at 0.909 ns with the define, wrote a bench
that compares the grade's reduction with the 1.0 GHz one cycle later, and
ran the scan stitch on the grade's placed top. Their cases are C1 to C8.
Runs are named as in the runs table (``r14``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G11
     - At 833 ps every path loses 167 ps. The slice's multipliers and first
       adder level (+64.8 and +66.0 ps at 1.0 GHz, already half SLVT) and
       the merge (+5.1 ps at placement) cannot close by Vt alone.
     - high
     - The grade is 909 ps. One more reduction stage from the first
       synthesis, and the merge budgeted explicitly (plan, "1.1 GHz
       grade").
     - r14: first placement at 909 ps, slice -1.5 ps (the merge) and top
       +24.8 ps, within 5% of the period; worst paths by stage in the plan
   * - G12
     - A reduction stage changes the sweep too, since idle closes leave from
       the stored sums and ride the reduction.
     - medium
     - The stage carries every token, idle closes included, so the sweep's
       ride and wait rules stay as they are and results leave one cycle
       later in the same order. The specification states the latencies.
     - released slice and top benches at 0.909 ns with the define (12 of 12
       each), ``merge_deadline`` and ``command_deadline`` assertions, the
       reviewer's bench (C-rows)
   * - G13
     - The slice's scan output to the top's ``scan_out`` is wire-bound and
       would read about -75 ps at 909 ps.
     - high
     - A pipeline flop beside the port on each core chain's way out, and,
       from the grade's first placements, a flop on its way in too (C4)
     - r14: at the top's placements the slices' scan pins use at most 365
       and 446 ps outside (budgets 450 and 500); flat timing at sign-off;
       scan shift through every chain
   * - G14
     - Scaling the export's port delays with the period would take 91 and
       83 ps from the outside.
     - high
     - Every port keeps the specification's delays.
     - the grade's locked sign-off limits, flat timing at the ports
   * - G15
     - A pending row against a released configuration would pass the lock
       check.
     - medium
     - The release bars allow nothing open.
     - release run r15 at ``--release`` on all six configurations, with
       ``signoff/pending`` empty
   * - C1
     - The scan stitch's flop insertion stopped on the placed top, since a
       buffer stands between each slice's ``scan_out`` pin and its port.
     - high
     - The chain is cut at the slice's pin and the flop drives the old net,
       buffers and all.
     - the grade's top flow through the scan stitch (r14), scan shift
       through every chain
   * - C2
     - The new flops had no supply connection.
     - medium
     - The stitch connects the supplies of what it adds.
     - the stitch stage's flow checks, LVS at sign-off
   * - C3
     - The flops are not held halfway. They are seeded in the column
       channel above their port, and the timing-driven placer moves them.
     - low
     - The placer owns their final place, and flat timing judges it.
     - r14 placement budgets (scan groups), flat timing at sign-off
   * - C4
     - The scan input leg has no flop. At the first placement the slices'
       ``scan_in`` used 678 to 702 ps outside the slice, and a 750 ps
       budget left the slice's own scan input paths with 2 ps.
     - medium
     - A flop on the way in as well, and a 500 ps budget. For the slices'
       chains it is a plain flop of the top's RTL under the grade's define,
       since sign-off compares a block's inputs with the RTL (r14).
     - r14 placement budgets, the slice's sign-off, the top's equivalence
       checks
   * - C5
     - The stage sits between the multipliers and the first adder level, so
       the multipliers are not split and are now the slice's worst paths.
     - low
     - The plan says what was built. The multipliers close with margin.
     - r14: ``lane_log`` to ``product_low`` at +56.3 ps in the slice's final
       flow reports
   * - C6
     - The specification's grade section left out the scan input flop.
     - low
     - Both flops are listed.
     - interface specification, "1.1 GHz grade"
   * - C7
     - The grade's design files named the 1.0 GHz SDC for the flow.
     - low
     - They name the grade's own.
     - ``signoff run --only design`` on the grade
   * - C8
     - The reduction's header comment had grown past the team's length.
     - low
     - Shortened
     - none

The reviewer found no failing case in the reduction stage. Their bench ran
three seeds of about 27,500 cycles each against the 1.0 GHz reduction one
cycle later, including 20,000 cycles of unconstrained tokens and a reset
in mid-sweep, and checked about 2,400 results a seed against S and N from
L(c). It caught a 27-bit lane term, unheld byte sums and five token stages.
The largest lane term, 65535 x 4084, fits in 28 bits. That bench and the
reviewer's assertions are not part of the repository, so the released
benches and the sign-off runs of r14 are what the project reruns. The
reviewer did not run the sign-off command, flat timing, or the four-state
runs on the grade.

Record timestamp ECO
--------------------

The plan of revision 2 (plan, "Record timestamp ECO") was reviewed after
release 1.1 by one reviewer with the requirements, the plan, the locked
limits of ``ffx_top_eco2`` and the released RTL, bench, model and ECO
scripts, who worked T through the RTL for window and idle closes,
back-to-back packets, a renewed lookup, WINDOW 1 and 8, TIMEOUT 0 and a slot
freed and taken again. T itself came out right, and the plan changed as
rows 16 to 20 say. The change itself then went to one reviewer who had no
part in it, with the requirements, the specification and the patches.
Their cases are E1 onwards. Runs are named as in the runs table (``r17``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The bench and model that judge T are patches in ``eco/``, outside the
       lock. An RTL patch and a model patch that take T the same wrong way
       would pass the bench, the mutants and the lock check together.
     - high
     - The bench and model patches are written from the specification
       apart from the RTL patch, and land before it.
     - commit order (the bench and model patches land in 55987d6, the RTL
       patch in af77221); the three planted faults of ``ffx_top_eco2`` fail
       the bench (r17)
   * - 17
     - Every arrival time of the released top bench is a multiple of 16
       below 2^23, so T cut to 32 bits passes, and the inter-arrival
       time's mod 2^40 and floor were never driven in the released build.
     - high
     - Revision 2's bench draws each flow's base from the whole 40-bit
       range off the 16 ns grid and crosses 2^32 and 2^40, and the model
       takes gaps mod 2^40, floored. Planted faults: T cut to 32 bits, T
       loaded on a renewed lookup, T of the previous record. The released
       build's gap is listed, and a full-range timestamp bench drives it.
     - ``[[fault]]`` entries of ``ffx_top_eco2``; ``tests/timestamps`` on
       the release, the grade and revision 2 (``make check-times``), an
       extra bench of ``ffx_top``, ``ffx_top_eco``, ``ffx_top_1g1`` and
       ``ffx_top_eco2``, and four broken gap computations that it catches
       (``make check-times-broken``)
   * - 18
     - A 64-way read placed between the slot state and the export takes all
       2,560 arrival bits across the strip.
     - medium
     - The read and its register sit in the slot state, each bit's read at
       its arrival flops, and only the 40 registered bits travel east.
     - r17: the edit's global routes with no overflow, the picture with the
       change's cells marked, 3,209 nets routed again
   * - 19
     - Nothing clocks the new flops, and 40 to 80 new sinks on gated leaf
       nets break the kit's 60 ps clock slew.
     - medium
     - The edit stage hangs each group of 10 flops on a clock buffer of
       its own, on an ungated leaf whose slew at SS is at most 40 ps, and
       the ``[frozen]`` clock tree lists the 40 flops and 4 buffers as its
       exceptions.
     - sign-off ``clocks`` and ``frozen`` of ``ffx_top_eco2``; the clock
       slew report of ``5_route`` (at most 52.7 ps at SS)
   * - 20
     - A configuration derived as the kit ECO's was would point ``synth`` at
       the frozen synthesis and ``design`` at the released design file, so
       equivalence fails and the bench and mutants judge revision 1.
     - medium
     - The patched copy is synthesized on the updated kit for
       ``files.synth``, and ``designs/ffx_top_eco2.json`` names the patched
       RTL, bench and model.
     - sign-off ``equiv``, ``rtl``, ``bench`` and ``mutants`` of
       ``ffx_top_eco2``
   * - E1
     - No run made a lookup meet an idle close in the cycles that matter.
       Each channel decides its lookups at one phase of the 8-cycle frame
       and the scanner visits slot s at cycle s+1 of its round, so the
       outcome depends on the slot number alone, and the scanner test's
       race flows stood only in slots 0 and 6. A skipped race packet that
       loads T, and a winning hit that does not, passed every run.
     - medium
     - The scanner run puts its race flows on slots of every phase class,
       so that a hit wins in the same cycle as the close and packets are
       skipped one and two cycles after it.
     - faults ``time_loaded_on_raced_skip`` and
       ``time_not_loaded_on_winning_hit`` of ``ffx_top_eco2`` (the scanner
       run fails on each)
   * - E2
     - No run took a slot again before its record had left, because the
       model flagged such a lookup as open, yet T is right only because the
       export frees the slot after the beat-0 write. A slot freed at the
       beat-1 write passed every run.
     - medium
     - The idle run ends with a slice full but for one slot whose record is
       on its way, and new flows at gaps across the record's exit. The model
       keeps such a flow as a slot race and checks every record exactly.
     - fault ``slot_freed_before_beat0`` (the idle run fails on it)
   * - E3
     - The top's assertion compared bits 215:176 with the arrival flops
       that feed T, so a wrong load of those flops went unseen.
     - low
     - The assertion compares them with a shadow of each slot's last
       counted time.
     - the same faults, which also fire the assertion where the runs reach
       them
   * - E4
     - The specification said that all packet times follow from T within
       16 ns, but each step can lose up to 15 ns and a saturated gap loses
       the rest.
     - low
     - Reworded ("Last packet time")
     - none
   * - E5
     - The reasoning for an unregistered ``info_time`` left out that the
       slot is freed only after the beat-0 write.
     - low
     - Stated in ``eco/README.rst``
     - E2

Lesser points of that review, each in the change: ``info_slot`` loads the
slot state's info register at the end of ``STEP_LEAD``, so the export takes
``info_time`` straight, with an assertion that it holds through the beat-0
write (a register enabled at ``STEP_LEAD`` gives each record the T of the
one before, which is the planted fault ``time_of_previous_record``); the new
flops join the top's core chains 16 to 19, never chain 20 (scan shift
through every chain, r17); and the bench reads the ID in every run, so "T at
zero" alone is not what it leans on.

The change reviewer found no case where revision 2 gives a value that the
specification forbids. They ran the twelve runs on the patched RTL and the
ECO's final netlist at gate level, checked the three logic blocks against
the RTL's functions on every slot and every ring address and transfer kind,
and ran the scan shift on the ECO's netlist. They did not run the sign-off
command, the four-state run or any timed simulation. Their own benches are
not part of the repository; the extended runs and the planted faults are.

Reset outputs and idle closes
-----------------------------

Two changes after release 1.2 went to one reviewer who had no part in them,
with the requirements, the plan and the specification: the handshake
outputs gated by the synchronized reset, and idle closes queued apart from
snippet commands in the slice. The reviewer also read the RTL and ran their
own benches on it. Their cases are R1 onwards.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 27 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``ex_tvalid`` gated, the open-record flag read the gated output.
       A reset falling 0.25 ns before an edge with beat 0 offered and
       ``ex_tready`` high, and a receiver that sees the fall 0.45 ns late,
       took beat 0 while the flag stayed 0. No abort beat followed, and the
       receiver joined beat 0 to the next record.
     - high
     - The flag reads the flop. A beat offered at the edge where the reset
       lands counts as taken when it opens a record and as not taken when it
       ends one, so the abort beat follows either way, and a stray abort beat
       is a packet of its own ("Export record").
     - ``ffx_top_abort_tb`` ``abort_edge`` (the core reset 0.05 to 0.6 ns
       before an edge with beat 0 or 1 offered, a receiver 0 to 0.5 ns
       behind the pins)
   * - R2
     - The gated outputs fall at a time that no clock sets, so a neighbour
       that is not in reset may sample the fall at its edge and take or miss
       that transfer, possibly after a metastable sample.
     - medium
     - Kept, since the specification asks for these outputs low as soon as
       the reset is asserted. The channels' discard and the abort beat make
       either outcome safe at the block. "Clocks and resets" tells the
       integrator to drive the reset from a flop of the block's clock where
       a neighbour must see a clean fall.
     - none (a property of the neighbour)
   * - R3
     - The specification's port table still called ``chN_tready`` and
       ``ex_tvalid`` driven by a flop, the reset comments of both levels'
       constraints said the resets reach only the synchronizers, and the
       plan's grade budgets said every ready output starts at a flop next
       to its pin.
     - low
     - Each reworded. The grade's slice has +42.4 ps at ``sn_tready`` and
       +48.4 ps at ``cmd_ready`` at SS on paths from the synchronizer.
     - sign-off ``slack``
   * - R4
     - The plan said the idle-close queue never fills. Sixteen closes behind
       a waiting 16-beat snippet command fill it.
     - low
     - "never overflows"
     - ``idle_overflow`` assertion

The reviewer found no fault in the idle-close change. They traced closes of
the slot of a waiting or running sweep, closes behind a closing sweep and
ignored snippets cycle by cycle, and ran a copy of the slice bench that sends
closes at once instead of after the previous snippet's last beat: six seeds
of 1,600 snippets of 1 to 16 beats, runs of up to 16 closes, a fifth of the
snippets ignored, and windows of 1 to 3. Results, their order and values
matched the model, and the ``merge_deadline``, ``command_deadline``,
``idle_overflow`` and ``idle_order`` assertions never fired. With 16 closes
queued behind an early 16-beat command the queue filled to 16 without
overflow, and at ``MERGE_W`` = 16 at most 15 closes can be ahead of a counted
snippet, so the start rule holds no sweep back. Twelve core resets with 8 to
16 closes queued left the ports low during reset and the first access after
release right. Their benches are not part of the repository.
