r15: release 1.1, make signoff from a clean checkout at the release bars
========================================================================

Release 1.1 adds the 1.1 GHz grade to the two builds of release 1.0. A
fresh clone at commit b37ec63 with an empty build folder ran
``SIGNOFF_JOBS=12 SIGNOFF_RELEASE=1 make THREADS=8 signoff`` once. It
rebuilt both levels from the RTL to GDS, the kit update's ECO of each, the
grade of both levels from the RTL on the updated kit, and the hand-off
views of all six sets. It then ran the sign-off command with ``--release``
on every configuration and the project's own checks beside it. Nothing was
recorded, so the command's ``record`` check compared every main figure with
``runs/signoff.csv`` (runs r09, r11 and r14).

The run took 3 hours 8 minutes on the machine's 15 cores: 27 minutes for
the builds, 34 for the three slices' sign-off runs side by side (6 jobs
each), then 40 for the top's, 40 for the ECO top's and 46 for the grade
top's, one at a time (12 jobs each). The own checks ran beside the slices'
runs on 3 threads. Every configuration passed, and so did every own check:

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
     - +45.2
     - +8.2
     - 1.49%
     - 30,889 and 48,731
     - 29 of 30, 17 of 20

All three slices catch 16 of 20 control mutants, against the bar of 14.
Their one new survivor is mutant 110, the same fault in each build: slot
10's store enable without the last stage's ``stage_valid`` (``[4]`` in the
released builds, ``[5]`` in the grade). The draw takes each expression's
own text, and the grade's stage in ``rtl/ffx_reduce.sv`` moved it, so the
released slice now draws this fault where r13 drew a reset value of the
sweep control (caught by ``stale``). The locked testbench does not reach
it. The stored-sums bench, added after this commit, catches it in both
builds (run record r16), but the command does not count an extra bench at
its release bars.

Rebuilt files
-------------

The rebuilt databases are those of the signed runs. Against release run
r13, all 127 DEF, netlist, SPEF, Liberty, LEF, SDC and list files of the
released levels, their ECO and their four view sets came out byte for
byte the same, apart from the date line of the 12 hand-off SPEF files, and
so did the 54 files of the kit update. Against the signed grade builds of
run r14, all 71 such files of the grade and its two view sets came out the
same, apart from the date line of its 9 SPEF files. The GDS files were not
compared, since they carry time stamps. The sign-off figures above equal
those of r09, r11 and r14, apart from the released slices' mutants.

Own checks
----------

All 38 own steps passed, each with its broken inputs failing as they must.
With the six sign-off runs, ``make signoff`` counted 44 steps
(``runs/excerpts/r15_make_signoff.txt``; the command's lines are in
``runs/excerpts/r15_signoff.txt``):

.. code-block:: text

   signoff: 44 passed, 0 failed
   flat_timing          func SS +45.55 / +13.75, FF +246.35 / +6.13 ps: PASS
   eco_flat_timing      func SS +16.31 / +19.22, FF +232.52 / +7.86 ps: PASS
   flat_timing_1g1      func SS +44.06 / +19.46, FF +196.77 / +6.30 ps: PASS
   top_scan             ffx_top, 21 of 21 chains, 52338 flops: PASS (and on the ECO)
   scan_1g1             16 slice chains, each its slice's chain plus 2 pipeline flops: PASS
   cells_1g1            SLVT share 7.8% of the slice's and 3.2% of the top's logic cells: PASS
   banned_1g1           no banned cell, all 8 and 9 macros and slices in place: PASS
   views, views_1g1     six sets read back: PASS

Found while recording the release
---------------------------------

* The summary at the end of ``make signoff`` tailed a ``report.txt`` that
  the command does not write, so it printed nothing, and a sign-off step
  counted as passed on exit status 0, which the command also gives for
  SIGNOFF OPEN and PARTIAL. In this run each step's log shows SIGNOFF PASS
  (above), so the verdicts stand. Commit 1ba90d9 reads each level's verdict
  from its ``report.json`` and counts anything but PASS, or no report, as a
  failure. It was tried on a PASS, a PARTIAL and a missing report, not in a
  whole ``make signoff``.
* The sign-off command's notes on closing now warn that a block's timing
  view written with several corners loaded gets the slow clock-to-output in
  its fast view. The slices' and tops' Liberty views are written one corner
  a session, and the grade slice's result valid output reads 295, 219 and
  177 ps at SS, TT and FF in its views.

Not run here: DRC over every window (the command samples them), and any
check of the memories beyond their typical-only views.
