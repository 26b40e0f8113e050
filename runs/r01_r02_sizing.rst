r01 and r02: choosing the merge width
=====================================

The plan sets ``MERGE_W`` after the first synthesis, to whichever of 16 and
32 gives the slice nearest 26,000 cells. Both widths were synthesized with
the project's script at SS and placed with the project's flow.

.. list-table::
   :header-rows: 1

   * - Run
     - ``MERGE_W``
     - Cells
     - Registers
     - Placed WNS (ns)
     - Placed TNS (ns)
     - Die (um)
   * - r01
     - 32
     - 53,066
     - 11,876
     - +0.005
     - 0
     - 139.9 x 167.4
   * - r02
     - 16
     - 39,274
     - 10,007
     - -0.023
     - -0.043
     - 127.0 x 152.0

Neither width comes near the plan's 26,000. The counter array alone takes
about 20,000 cells at either width (two banks of 256 8-bit counters, their
adders and the 256 registered increments), which the trial estimate left
out. At 32 the reduction lanes take another 22,000 (32 lanes of 16 x 12
products in two halves and their adder trees). The lock holds 52,000 cells
for the slice, which r01 exceeds, and the size check allows 1.5 times that.

We set ``MERGE_W`` = 16, the nearer of the two. Snippets of 16 beats still
run at one beat per cycle, since a snippet of n beats takes max(n, 16)
cycles, and the slice's workload goal (16-beat snippets, 1000 beats per
1000 cycles) is unaffected. Snippets of 8 beats (64-byte frames) run at half
rate, and the merge deadline becomes S + 7 = 23 cycles after the last beat.
The specification states both.

The worst placed path at 16 is in the reduction lanes
(``u_reduce.lane_count`` to ``u_reduce.bytes_level1``, an adder level of N),
23 ps short. It is inside the 50 ps that placement may miss by before the
RTL freeze, and repair after the clock tree is expected to recover it.

Not checked in these runs: hold at the fast corner, routing, and power.
