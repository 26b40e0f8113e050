r09: both levels from a clean checkout, signed off
==================================================

A fresh clone with an empty build folder ran ``SIGNOFF_RECORD=1
SIGNOFF_JOBS=8 make THREADS=8 signoff`` at commit 3d74628. The flow rebuilt
both levels from the RTL in about five minutes, byte for byte the same
databases as the working builds, and the slice's sign-off passed every
check. The top's sign-off then failed one item:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 681 s
           fail hold/func/FF: -0.001102 ns (at least 0), u_export.iat_low[47]$_DFF_P_/QN
           to u_lookup.u_slots.g_slot[41].tag_q[13]$_DFF_P_/SI; 1 of 25511 endpoints miss

The flow's own final timing had read +2.3 ps on that scan link, after a
10 ps repair margin at global route. The run was stopped, the margin was
raised to 16 ps (commit 2dac89d), and the top was rebuilt in the same clone.
The slice's inputs are the same at both commits, so its build and sign-off
stand. The top's sign-off (``--record``) and the project's own checks were
then run on the rebuilt top, one after the other. Each check ran in full,
apart from DRC, which the command runs on a sample of windows (42 of 208 on
the slice, 233 of 1161 on the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ffx_slice``
     - ``ffx_top``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS, hold at FF
     - +72.8 ps, +6.1 ps
     - +116.1 ps, +6.1 ps
   * - Cells, synthesis and placed
     - 39,569 and 50,149
     - 31,720 and 51,746 (189,965 in all levels)
   * - Die, utilization
     - 127.008 x 152.010 um, 52.0%
     - 268.164 x 429.030 um
   * - Power on the workload, IR drop
     - 69.3 mW, 0.57%
     - 319.1 mW with the slices, 1.34% (9.4 mV)
   * - Coverage, lines and branches
     - 98.9% and 98.4%
     - 99.7% and 99.1%
   * - Mutants, all and control
     - 97% and 85%
     - 90% and 85%
   * - DRC, LVS
     - clean, clean
     - clean, clean

Flat timing across the hierarchy, with each slice copy's parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS
     - Hold WNS, TNS
   * - func, SS
     - +64.8 ps, 0
     - +18.9 ps, 0
   * - func, FF
     - +267.5 ps, 0
     - +6.2 ps, 0
   * - shift, SS
     - +304.2 ps, 0
     - +18.9 ps, 0
   * - shift, FF
     - +675.4 ps, 0
     - +6.2 ps, 0

The project's own checks all passed: the slice's floorplan (51.6%
utilization, four chains of 2,520 and 2,521 flops), the top's outline
(1:1.5999), channels (11.952 and 11.880 um), keep-out (no cell, row or shape
on M1 to M4 and V1 to V4) and pin sides, the SLVT share (5.2% and 2.4% of
the logic cells), the scan shift through all 4 and 21 chains, the four-state
runs, and each check's broken inputs. No SDC of the project limits the slew
on clock paths, so no clock-path slew check was written. Excerpts are in
``runs/excerpts/r09_*.txt``.

Mutants that survived: in the slice 6, 91 and 95 (as in r06) and 101, which
no legal command stream reaches (run record r07). In the top 13, 16, 20, 91,
97 and 98, each listed in r06 with the reason no run catches it: 16, 97 and
98 are out of reach of tests at the ports, and 13, 20 and 91 need traffic
that no run lines up yet.
