r04: the slice through GDS and its full sign-off
================================================

The slice was rebuilt from the RTL after two changes: the partition budgets
from r03 in its constraints, and the fix of the lost input cycle in the
counting stage. The flow ran from synthesis to GDS and views in about 15
minutes at four threads, and the sign-off command then ran every check on
the result.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Placement, ideal clocks
     - 0.0
     - not read
   * - Clock tree and repair
     - +59.1
     - +4.4
   * - Global route
     - +56.0
     - +2.0
   * - Final, extracted (the flow's timer)
     - +61.8
     - +2.4
   * - Sign-off
     - +68.8
     - +2.5

The first detailed route left 694 violations, all shorts on M6 where via
stacks reached adjacent pins of the east register file of two pairs: an M5
track ran just outside their pin edge. M5 is now kept off a 0.1 um strip
along each file's pin edge, and the router finishes with none. The first
sign-off of this layout failed electrical, because ``res_ready``, ``rst_n``
and three ``scan_out`` ports met logic without a buffer; the ports are now
buffered before repair. Hold repair at a 15 ps margin added about 7,000
buffers, and 2 ps was enough for sign-off.

Sign-off figures of the run: 47,964 placed cells, 50.7% utilization, SLVT
4.1%, coverage 98.9% of lines and 98.3% of branches, mutants 90% and 85%,
IR drop 0.57% against the slice's 1.0%, power 68.5 mW on the workload,
clock latency 191 ps, skew 17 ps, DRC and LVS clean. Every check passed but
``record``, which needs a first run with ``--record``.

The register files have a typical-only timing view, so the slack figures
through them are estimates. Hold at FF is thin (+2.5 ps): most of the 4,000
hold buffers sit on scan links between clock-gate branches, and ordering the
chains by clock gate would remove most of them. Flat timing across the
hierarchy, which may read a few ps worse, has not been run.
