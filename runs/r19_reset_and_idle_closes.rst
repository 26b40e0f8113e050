r19: reset outputs and idle closes, every configuration rebuilt
===============================================================

Two faults of the RTL broke rules of the interface specification, in every
configuration. The handshake outputs ``chN_tready``, ``ex_tvalid`` and
``ring_out_valid``, and the slice's ``sn_tready``, ``cmd_ready`` and
``res_valid``, stayed high until the next clock edge after their reset was
asserted, so a transfer could happen while the logic behind the port was in
reset. And a run of idle closes in one slice could hold the next snippet's
command past its 10-cycle deadline, which the slice's ``command_deadline``
assertion caught. Both were repaired in the RTL, and every configuration was
rebuilt from it: both levels of the frozen build, the kit update's ECO of
each, the grade of both levels and revision 2's ECO on the rebuilt
kit-update top. All seven were then signed off by the sign-off command at
its default bars with ``--record``.

Reset outputs
-------------

The reset synchronizer asserts its domain's reset at once, but the three
outputs were cleared as synchronous resets. Each is now its flop gated by
the synchronized reset (``ffx_ingress``, ``ffx_export``, ``ffx_ring``,
``ffx_count``, ``ffx_sctl``). The flops themselves keep their synchronous
reset and stay in the scan chains.

The design review of the change (design review, R1) found that the export's
open-record flag then read the gated ``ex_tvalid``. A core reset falling
0.25 ns before an edge with beat 0 offered, seen by a receiver 0.45 ns
behind the pins, let the receiver take beat 0 while the flag stayed 0, and
no abort beat followed. The flag now reads the flop and counts a beat
offered at the edge where the reset lands as taken when it opens a record
and as not taken when it ends one. The specification says so ("Export
record"), and that a receiver discards an abort beat that finds no open
record.

Idle closes
-----------

The slice's 8-entry command queue was in order, and idle closes left it for
the sweep's idle-close queue only from its head. A snippet command waiting
there for its sweep held them back, so idle closes arriving one a cycle
filled the queue, dropped ``cmd_ready`` and held the next snippet's command
in the top. Idle closes now go from the command register straight into the
idle-close queue. Each snippet command carries the count of closes that
came before it, and a close leaves the idle-close queue only after every
snippet command ahead of it has started its sweep, so results keep their
command order (plan, "Merging").

Tests
-----

Three extra benches, written from the specification by an author who did
not write the repairs, drive the faults at the ports (``tests/stress``):
``ffx_top_stress_tb`` with the resets half a cycle after an edge and the two
runs of idle closes, ``ffx_top_abort_tb`` with the core reset just before
an export transfer and a receiver behind a wire delay, and
``ffx_slice_stress_tb`` for the slice's own outputs. Each fails on a copy of
the RTL with its repair taken out and passes on the repaired RTL, on the
release, the grade and revision 2 (``make check-stress`` and
``check-stress-broken``):

.. code-block:: text

   stress_broken: reset_outputs_at_edge_slice caught
   stress_broken: reset_outputs_at_edge_stress_reset_edge caught
   stress_broken: abort_flag_on_gated_valid_abort caught
   stress_broken: idle_closes_in_command_queue_stress_close_burst caught
   stress_broken: idle_closes_in_command_queue_stress_timeout_burst caught
   stress_broken: PASS, 5 of 5 broken copies caught

On the RTL before the repair the idle-close runs fail by the slice's
``command_deadline`` assertion alone:

.. code-block:: text

   ERROR: .../rtl/ffx_sctl.sv:250: [ProcAssertFail] immediate assertion failed
          Scope: ffx_top_stress_tb.dut.u_slice1.u_sctl.command_deadline
   stress stress: FAIL, BENCH PASS with simulator exit 1 (2 s)

Their port checks (the acceptance rule on every channel and each record
against its flow) did not see the late command, whose only effect at the
ports is a later merge. The sign-off command's gate-level runs take the
locked testbench alone, so these benches run on the RTL, and the final
netlists are proved equal to it by the command's ``equiv`` and ``rtl``
checks.

Rebuild
-------

The rebuild ran ``make`` on the whole build at 8 threads a stage. The
frozen build, the kit update's ECO and the grade went through as before.
Revision 2's ECO on the rebuilt kit-update top stopped twice, and each stop
got a fix in its stage's script:

.. list-table::
   :header-rows: 1

   * - Stage
     - Stop
     - Cause
     - Fix
   * - ``eco2_1_edit``
     - ``eco2: chain 17 passes rebuffer10325, which is no flop or buffer``
     - The kit-update top's repair had put a clock inverter cell
       (``CKINVDCx20``) on chain 17, and the chain walk knew only
       ``BUF``, ``INV`` and ``HB`` cells.
     - The walk follows ``CKINV`` cells too. The project's scan check
       (``tests/scan/trace_chains.py``) had the same gap on chains 7 and
       17 and got the same fix.
   * - ``eco2_2_repair``
     - ``eco2: the global routes overflow 12 gcell edges by 12 tracks``
       (limit 8)
     - The read's muxes gather where the slot state is densest (2,293
       cells, 732 of them the change's, in an 18 x 22 um window), and the
       repair's buffers added to them.
     - The change's cells keep one free site on each side when they are
       legalized (``eco_cell_padding``). The repair then ended 3 edges over
       by a track each, and detailed routing left no violation.

The ECO's own targets hold on the rebuilt top: 38 old cells moved (limit
500) and 3,212 nets routed again (limit 6,000).

Design review
-------------

The two changes went to a reviewer who had no part in them (design
review, "Reset outputs and idle closes"). Their one high case, R1, is the
abort flag above. R2, the fall at an unclocked time, is kept, since the
specification asks for the outputs low at once, and the specification now
tells the integrator how to give a neighbour a clean fall. The reviewer
found no fault in the idle-close change over six seeds of 1,600 snippets
with runs of up to 16 closes.

Results
-------

Each configuration was signed off by the sign-off command at its default
bars with ``--record``, which renewed ``runs/signoff.csv``: the three
slices side by side at 5 jobs each, then the tops one at a time at 12
jobs, revision 2's first. The project's own checks ran beside them, 50
steps, the two stress steps new.

.. list-table:: Sign-off figures before (r18) and after (r19): setup at SS, hold at FF, placed cells, power on the workload at TT
   :header-rows: 1

   * - Configuration
     - Verdict (r19)
     - Setup (ps)
     - Hold (ps)
     - Placed cells
     - Power (mW)
   * - ``ffx_slice``
     - SIGNOFF PASS, 28 checks
     - +72.8 to +73.2
     - +6.1 to +6.3
     - 50,149 to 50,445
     - 69.3 to 68.5
   * - ``ffx_slice_eco``
     - SIGNOFF PASS, 29 checks
     - +57.9 to +57.5
     - +7.8 to +7.7
     - 53,125 to 53,282
     - 69.8 to 69.0
   * - ``ffx_slice_1g1``
     - SIGNOFF PASS, 28 checks
     - +63.2 to +42.0
     - +6.3 to +7.3
     - 49,242 to 49,958
     - 77.5 to 78.1
   * - ``ffx_top``
     - SIGNOFF PASS, 29 checks
     - +116.1 to +108.1
     - +6.1 to +4.8
     - 51,746 to 51,286
     - 319.1 to 316.0
   * - ``ffx_top_eco``
     - SIGNOFF PASS, 30 checks
     - +108.5 to +97.5
     - +8.4 to +7.6
     - 55,398 to 54,937
     - 322.2 to 319.0
   * - ``ffx_top_1g1``
     - SIGNOFF PASS, 29 checks
     - +45.2 to +49.5
     - +8.2 to +10.3
     - 48,731 to 48,393
     - 357.0 to 359.4
   * - ``ffx_top_eco2``
     - SIGNOFF PASS, 31 checks
     - +89.9 to +71.3
     - +8.1 to +7.6
     - 57,803 to 57,310
     - 322.9 to 319.7

The grade's slice keeps 42.0 ps of setup at SS, 21 ps less than in r18: its
worst path now runs from the reset synchronizer's flop through the new gate
to ``sn_tready`` (``output_setup``), and the slice's worst internal path
keeps 65.0 ps. The tops' surviving mutants moved with the draw: 6 (the
term ``idle_count != 0`` of the new close attach, which ``idle_ahead != 0``
already implies), 13 (an entry deep in the top's command queue towards a
slice), 16, 91 and 97 as before, and 96 (the slice's drop of beats past the
16th, which the top's ingress never sends). The slices' survivors are 6
and 92.

The sign-off lines are in ``runs/excerpts/r19_signoff.txt`` and each own
step's verdict in ``runs/excerpts/r19_own_checks.txt``. CI passed in a
fresh clone with an empty home folder at commit 7216f6e, 30 steps in 22.5
minutes with a top's sign-off run beside it. After the runs, ``make`` on
every build target at the final commit had nothing to do, so the signed
databases are those that the committed files give.

Found and not mended
--------------------

The Liberty views of the slice in the frozen build and after the kit
update, and of the frozen, kit-update and revision 2 tops, are written
after ``extract_parasitics`` alone, whose result the timer does not read
(the view stage's log: "Timing and power see no wires until write_spef and
read_spef bring them"). They therefore carry no wire delay: the frozen and
kit-update slices' clock-to-output arcs agree to 0.01 ps although the
update adds 12% of wire capacitance. The grade's view stages read the
hand-off SPEF and are right. The tops' layouts and sign-off runs time the
slices by these views, while flat timing on the hand-off SPEF reads every
wire and meets every path. The fault predates these repairs, and mending
it changes every top's inputs, so it stays open for a run of its own.

Not run here: the release bars, ``make signoff`` from a clean checkout in
one piece, DRC over every window (the command samples them), and any check
of the memories beyond their typical-only views. The stress benches ran on
the RTL only.
