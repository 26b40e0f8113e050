r06: mutants that survived, and the tests that now catch them
=============================================================

The sign-off command's mutation check first caught 23 of 30 mutants at the
top (the control part passed) and 27 of 30 in the slice. The testbenches
were extended from the specification, without changing the design, and a
run of the check alone then caught 26 of 30 and 17 of 20 at the top, and
29 of 30 and 19 of 20 in the slice.

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Change
     - Outcome
   * - top 1
     - slot 6's closing bit set on the wrong condition
     - caught by ``scanner``, whose race now runs on slot 6 of slice 0
   * - top 10
     - untracked-buffer victim choice
     - caught by the new ``slots`` run (eight entries expire and are
       replaced)
   * - top 24
     - clock-gate enable of slot 59's age inverted
     - caught by ``slots`` (busy and idle flows over all 16 slots of every
       slice)
   * - top 13
     - fourth entry of channel 1's command queue
     - not caught: it needs two lookups and an idle close while the slice's
       command queue is full, which no run lines up
   * - top 20
     - clock-gate enable of slot 45 on free
     - not caught: it shows only if slot 45 is freed before its done rewrite
       lands, which needs about 14 queued rewrites in one slice
   * - top 8
     - histogram read on a slot's first snippet
     - cannot be caught at the ports: the read data is not used
   * - top 16
     - the ring's view of the core reset stuck
     - not catchable from the specification: the configuration still
       arrives within its 7 ring cycles
   * - top 91
     - ingress 0's output-free term
     - not caught: the exact rate check passes on it
   * - top 97
     - the slice's drop of beats past the 16th
     - cannot be caught at the top, whose ingress already cuts snippets at
       16 beats
   * - top 98
     - done rewrite taken by any slot
     - not catchable from the specification, which allows both outcomes of a
       packet after an idle close
   * - slice 24, 29
     - a counter bit and a reduction position
     - caught by the new ``bins`` run (every byte value in both banks)
   * - slice 94
     - idle close taken as a snippet
     - caught by a new phase of ``ignore_idle`` with late commands
   * - slice 110
     - reset synchronizer stage
     - caught by a check that outputs stay low for two edges after reset
   * - slice 6, 90
     - a bank clock and a macro write on even groups
     - cannot be caught: the affected word or counter is rewritten before any
       read

While the top's ``slots`` run was written, its busy hits at the full channel
rate made the slices' merge-deadline assertion fire when idle closes met
back-to-back 8-beat snippets. The run sends them at half rate, and the
full-rate case stays as the listed miss ``merge_deadline_idle``.
