r16: the stored-sums testbench catches the grade slice's mutant 110
====================================================================

The grade slice's sign-off in run r14 left one new survivor of the command's
mutation check, and release run r15 showed the same fault as survivor 110
of the released slice, in both of its builds (``stage_valid[4]`` there),
since the grade's stage in the reduction moved the command's draw:

.. code-block:: text

   110,control,survived,,"rtl/ffx_reduce.sv:219: u_reduce.stage_valid[5] stuck at 1 in
   'stage_valid[STAGES-1] && stage_last[STAGES-1]', in the logic of u_reduce.g_slot[10].u_gate.enable"

Its proof stopped at the frame limit, so the command could not set it aside,
and the locked testbench passed every one of its twelve runs on it, and on
60 more runs with seeds 1 to 6 of each test.

Cause
-----

When no sweep runs, the sweep's group counter keeps counting, so every 16
cycles a last-group flag passes the reduction's last stage with the slot
number of the last sweep and the words that the histogram memories' read
ports still hold. With the mutant, slot 10's store then takes the sweep's
total plus those words, and only a later idle close of slot 10 returns the
wrong sums. Three things must line up: the slot's last sweep is not its
first, its bins 0xF0 to 0xFF are not empty (the words the sweep reads
last), and the idle close comes 45 cycles or more after the last beat. The
locked testbench sends its idle closes about 20 cycles after the last beat,
mostly before the counter's first lap comes round.

Fix
---

The testbench stays as released, so the answer is a bench of its own,
``tests/stored_sums`` (its README gives the stream). It runs 64 rounds of
sweeps on two to four slots, a held slot whose flow ends on bytes 0xF0 to
0xFF, one of four gaps (quiet, ignored snippets, a sweep of another slot, or
a prompt close), and idle closes of every open slot, and checks each result
against the reference model, with no check on the result latency. The
choice of bytes for the held flow rests on the RTL's sweep order, not on
the specification. Without it, one round of seed 6 missed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make check-stored`` (grade and released build, seed 1; seeds 1 to
       20 run by hand on both)
     - BENCH PASS on each, about 1 s a run
   * - ``make check-stored-broken``: mutant 110 written in by ``sed``, no
       ``stage_valid`` in any slot's store enable, an idle close reading
       the last swept slot's store
     - 3 of 3 end in BENCH FAIL (for mutant 110: ``result slot 10 S 141706
       N 237, expected slot 10 S 79682 N 188``)
   * - The sign-off command's own mutated netlist, built with the bench
     - mutant 110: BENCH FAIL with seeds 1 and 2; no mutant: BENCH PASS

The grade slice's configuration names the bench under ``[[extra_bench]]``
with seeds 1 and 2 (commit 3654f03), and so, after r15, do the released
slice's and its ECO's. Runs of the command's bench, coverage and mutation
checks alone on the sources (``--only design,bench``, then ``--only
coverage,mutants``, each with its own output folder) passed. On the grade:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 294 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release

   110,control,caught,ffx_slice_stored_tb.seed=2,"rtl/ffx_reduce.sv:219: ..."

On the released slice, ``110,control,caught,ffx_slice_stored_tb.seed=1``,
and on its ECO, ``seed=2``, each with the same survivors 6, 91, 95 and 101
and the same figures.

.. list-table::
   :header-rows: 1

   * - Grade slice, and released slice since r15
     - Before (r14, r15)
     - After
   * - Mutants caught, all
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control
     - 16 of 20
     - 17 of 20
   * - Survivors
     - 6, 91, 95, 101, 110
     - 6, 91, 95, 101

The command does not count an extra bench at its release bars, so at a
release mutant 110 still counts as a survivor, within the bars. The bench
catches 39 of the 51 drawn mutants on its own and none of the four other
survivors, whose reasons stand in run records r06 and r07. The full
sign-off of the slices was not run again for this change: only their
configurations' bench lists changed, and the ECO's configuration is written
from the released one by ``make eco-configs``.
