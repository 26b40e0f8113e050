r07: the slice rebuilt with the idle-close queue
================================================

The top's slots run at full rate showed a slice missing its merge deadline
(S + 7 = 23 cycles) when a run of idle closes sat between back-to-back
8-beat snippets. The sweep held one idle close at a time and attached it
only at a sweep boundary, so each further idle close at the queue head cost
the next sweep a cycle. The sweep now keeps idle closes in a 16-entry queue
and lets them ride any issue slot but a sweep's last group (plan, "Slice").
The same rebuild raised the slice's hold repair margin to 8 ps at the tree
and 6 ps at global route, since the signed slice had only 2.5 ps at FF, and
held the outline at 127.008 x 152.010 um, because the 390 new cells would
otherwise have grown it by 0.4 um and moved the top's floorplan and grid.

The flow ran from synthesis to views in 2 min 39 s at eight threads
(commit d4aebb0), and the sign-off command then ran every check on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r07
   * - Cells, synthesis and placed
     - 39,190 and 47,964
     - 39,569 and 50,149
   * - Utilization at the floorplan and final
     - 46.0% and 50.7%
     - 46.2% and 52.0%
   * - Setup at SS, sign-off
     - +68.8 ps
     - +72.8 ps
   * - Hold at FF, sign-off
     - +2.5 ps
     - +6.1 ps
   * - SLVT share
     - 4.1%
     - 5.2%
   * - Power on the workload
     - 68.5 mW
     - 69.3 mW
   * - IR drop
     - 0.57%
     - 0.57%
   * - Mutants, all and control
     - 90% and 85%
     - 97% and 80%

Every check passed but ``record``, since cell area (7,400 um² against
7,149) and wire length moved more than 2% from r04's recorded figures. The
figures are recorded again by the release run.

The mutation run left five survivors. Survivor 90 inverted the idle queue's
last-group test, so that an idle close could ride a closing sweep's last
group and lose its result. The slice bench had no idle closes queued ahead
of a closing sweep, and a phase with windows of one to eight packets now
does, which fails that mutant on a wrong result. Survivor 101 holds the
queue's start condition (fewer than 16 idle closes ahead of a sweep) at
one. No legal command stream reaches it: at most one close is outstanding
per slot, and the slot of a starting sweep is live, so at most 15 idle
closes can be ahead of it. The other three (6, 91, 95) are the survivors of
r06 under new numbers.

Flat timing of the rebuilt slice under the rebuilt top (``make
flat-timing``) reads +53.7 ps of setup at SS and +2.3 ps of hold at FF in
both modes. The worst hold end is a scan link in the top's own logic, and
every path across a slice's boundary keeps 19 ps of hold or more at FF.
