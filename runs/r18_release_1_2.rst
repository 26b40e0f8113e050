r18: release 1.2, make signoff from a clean checkout at the release bars
========================================================================

Release 1.2 adds revision 2's top, ``ffx_top_eco2`` (the record timestamp
ECO on the kit update's signed top, run r17), to the six configurations of
release 1.1. A fresh clone at commit 3b86e26 with an empty build folder
ran ``SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1 make THREADS=8 signoff`` once. It
rebuilt both levels from the RTL to GDS, the kit update's ECO of each, the
grade of both levels from the RTL on the updated kit, revision 2's patched
RTL, its synthesis and the ECO's stages on the rebuilt kit-update top, and
the hand-off views of all seven sets. It then ran the sign-off command with
``--release`` on every configuration and the project's own checks beside
it. Nothing was recorded, so the command's ``record`` check compared every
main figure with ``runs/signoff.csv`` (runs r09, r11, r14 and r17).

The run took 4 hours 29 minutes on the machine's 15 cores: 33 minutes for
the builds, 36 for the three slices' sign-off runs side by side (6 jobs
each), then 41 for the top's, 44 for the ECO top's, 70 for revision 2's top
and 45 for the grade top's, one at a time (12 jobs each). The own checks
ran beside the slices' runs and the first top's, on 3 threads, and ended
after 52 minutes. Every configuration passed, and so did every own check:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict at the release bars
     - Checks
   * - ``ffx_slice``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``ffx_slice_eco``
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``ffx_slice_1g1``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``ffx_top``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``ffx_top_eco``
     - SIGNOFF PASS
     - 31 passed; not applicable: antenna, rebuilt, faults
   * - ``ffx_top_1g1``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``ffx_top_eco2``
     - SIGNOFF PASS
     - 32 passed; not applicable: antenna, rebuilt

.. list-table:: Main figures at sign-off, slack at SS in func and hold at FF
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Cells, synthesized and placed
     - Mutants, all and control
   * - ``ffx_slice``
     - +72.8
     - +6.1
     - 0.57%
     - 39,569 and 50,149
     - 29 of 30, 16 of 20
   * - ``ffx_slice_eco``
     - +57.9
     - +7.8
     - 0.57%
     - 41,833 and 53,125
     - 29 of 30, 16 of 20
   * - ``ffx_slice_1g1``
     - +63.2
     - +6.3
     - 0.62%
     - 39,527 and 49,242
     - 29 of 30, 16 of 20
   * - ``ffx_top``
     - +116.1
     - +6.1
     - 1.34%
     - 31,720 and 51,746
     - 29 of 30, 17 of 20
   * - ``ffx_top_eco``
     - +108.5
     - +8.4
     - 1.35%
     - 35,099 and 55,398
     - 29 of 30, 17 of 20
   * - ``ffx_top_1g1``
     - +45.2 at 909 ps
     - +8.2
     - 1.49%
     - 30,889 and 48,731
     - 29 of 30, 17 of 20
   * - ``ffx_top_eco2``
     - +89.9
     - +8.1
     - 1.35%
     - 31,485 and 57,803
     - 29 of 30, 17 of 20

Every figure equals that of the signed runs (r15 for the six released
configurations, r17 for revision 2's top), and the ``record`` check
compared 16 figures of each configuration with ``runs/signoff.csv`` and
passed. For
``ffx_top_eco2`` the release bars add nothing that failed: its six
``[[fault]]`` entries were each caught by the bench (``faults``, 6 of 6),
the [frozen] figures are 2,405 cells added, none removed or resized, 65
moved and 5,614 nets rerouted, and the clock tree's 44 written exceptions
all match a change. The survivors are the released top's mutants 16, 91,
97 and 98. The command's lines are in ``runs/excerpts/r18_signoff.txt``.

Rebuilt files
-------------

All 282 DEF, netlist, SPEF, Liberty, LEF, SDC and list files of the seven
configurations, their view sets and the kit update came out byte for byte
as in the build of releases 1.1 and run r17, apart from the date line of
each hand-off SPEF: 116 of the released configurations and their views, 64
of the kit update, 71 of the grade and 31 of revision 2. The six released
configurations therefore rebuild as in release run r15, and the seventh
from committed files as in run r17. The GDS files, which carry time stamps,
were not compared.

Own checks
----------

All 48 own steps passed, each with its broken inputs failing as they must.
With the seven sign-off runs, ``make signoff`` counted 55 steps
(``runs/excerpts/r18_make_signoff.txt``; each step's last lines are in
``runs/excerpts/r18_own_checks.txt``):

.. code-block:: text

   signoff: 55 passed, 0 failed
   flat_timing          func SS +45.55 / +13.75, FF +246.35 / +6.13 ps: PASS
   eco_flat_timing      func SS +16.31 / +19.22, FF +232.52 / +7.86 ps: PASS
   flat_timing_1g1      func SS +44.06 / +19.46, FF +196.77 / +6.30 ps: PASS
   eco2_flat_timing     func SS +16.01 / +20.05, FF +232.05 / +7.86 ps: PASS
   top_scan             ffx_top, 21 of 21 chains, 52338 flops: PASS (and on the ECO)
   eco2_top_scan        ffx_top, 21 of 21 chains, 52378 flops: PASS
   eco2_targets         cells moved 65 (limit 500), nets rerouted 3209 (limit 6000): pass
   eco2_cells           SLVT share 2.9% of the top's logic cells: PASS
   cells_1g1            SLVT share 7.8% of the slice's and 3.2% of the top's logic cells: PASS
   timestamps           revision 2, 41 flows across the wrap: PASS
   timestamps_broken    4 of 4 broken runs ended in BENCH FAIL: PASS
   views, views_1g1, eco2_views  seven sets read back: PASS

Read and tried before the run
-----------------------------

* The sign-off command's notes on closing were read again, as corrected
  after its version 1.2. Their corrected line asks for each timing view of
  a partition in a session of its own, since with several corners loaded
  the fast view gets the slow delays. The slices' and tops' Liberty views
  are written so, one corner a session and without the ports' driving
  cells (``flow/slice/6_4_timing_model.tcl``,
  ``flow/top/6_5_timing_model.tcl``), in this run as in r13 and r15.
* The ``tool:`` row for the vias' resistance was tried again, with the
  router's earlier extraction engines (``tools/README.rst``,
  "Extraction"). One of them writes a resistor at some cuts and reads the
  routed ECO top 1.0% under sign-off's resistance instead of 1.6%, but its
  wire segments still read about 3% low and its capacitance lower, so the
  flow's worst setup at SS moved from +37.2 to +38.6 ps, further from the
  +29.8 ps on the hand-off SPEF. The routed repair changed no cell with
  either engine and the ECO's layout files were the same. The stages keep
  the current engine, and the row stands.
* A probe of the command's ``--release`` handling, in a scratch folder
  without the build, gave the same lines with and without the project's own
  row in ``signoff/pending``, and marked a failing check that a row names
  as open without changing its verdict.

Not run here: DRC over every window (the command samples them), and any
check of the memories beyond their typical-only views.
