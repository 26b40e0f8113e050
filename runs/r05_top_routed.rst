r05: the top through GDS and its full sign-off
==============================================

The top was carried from its placement (r03) through the clock trees,
routing, fill and GDS on the slice views of r04, and the sign-off command
ran every check on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT
   * - Placement, ideal clocks
     - +112.7
     - not read
     - 42,600
     - 2.1%
   * - Clock trees and repair
     - +60.0
     - +3.4
     - 45,033
     - 2.9%
   * - Global route
     - +42.0
     - +10.0
     - 47,765
     - 2.7%
   * - Final, extracted (the flow's timer)
     - +87.1
     - +4.6
     - 47,765
     - 2.7%

The clock tree reaches the top's registers at 319 to 361 ps at SS and the
slices' clock pins about 154 ps earlier, which matches the insertion delay
that the slices' views give. The memories' clock pins hang on the register
tree and land 9 to 28 ps after the mean. The router's crosstalk repair cost
about 4,600 buffers and padding of narrow hold ends another 3,400, and no
limit asks for either, so both are off. Global route had no overflow and
detailed route no violation.

The slices' timing view first gave ``rst_n`` a setup arc, which the top's
constrained-endpoint check took as unconstrained and which stopped the flow
at scan stitching. The view writer now gives it a recovery arc.

Sign-off figures: setup +98.1 ps at SS, hold +4.8 ps at FF, clock latency
318 ps and skew 39 ps, coverage 99.5% of lines and 98.8% of branches, power
41.9 mW for the top's own cells on the workload, DRC and LVS clean. The run
took 107 minutes, most of it in DRC and the mutation check.

The levels check failed because the slice's own sign-off ran at the same
time and its report was not yet there when the top's run started; run alone
afterwards, on the same GDS, it passes.

Apart from those, sign-off failed only on static IR drop: 2.40% on VDD and 2.38% on VSS
against the top's 1.5%, worst at the wire-length record file
(``u_records.u_wlen.u_macro``, 125.98, 411.17). A map of the drop in 27 um
tiles shows it grows from about 3 mV at the south of the north strip to
9 to 17 mV along its north edge between x = 81 and 135 um, where the top's
logic and its five memories draw most of the current, while the slices'
area stays under 2 mV. Each slice counts with the 68.5 mW of its own run.
The feed points are one point per bump on a 43.2 um grid per rail. A
trial that took each bump as five points along 14.4 um of its M9 strap made
the drop worse, 3.97% on VDD and 3.37% on VSS, now worst inside
``u_slice3`` and ``u_slice2`` (a run of power and ir alone on the same
layout), so it was dropped and its cause not pursued. The next step is a
denser M7 and M8 mesh over the strip, which needs a layout run.

The run's mutation check used the testbench as committed at 2251b24 and
caught 23 of 30; the later testbench catches 26 of 30 and 17 of 20 in a
run of the check alone. Not run: flat timing across the hierarchy, the
scan shift simulation.
