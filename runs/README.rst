Runs
====

Every run that reached a stage worth recording, newest last. Slack is at SS
(0.63 V, 100 C) with 5% derates, 30 ps setup uncertainty, scan flops and
clock gates, ideal clocks before the clock tree. Figures that rest on the
register files' typical-only timing view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um²)
     - Record
   * - r01
     - ``ffx_slice``, ``MERGE_W`` = 32
     - placement
     - +0.005
     - 0
     - -0.011
     - not routed
     - not routed
     - 53,066 (synthesis)
     - 139.9 x 167.4 die, 47.0%
     - ``r01_r02_sizing.rst``
   * - r02
     - ``ffx_slice``, ``MERGE_W`` = 16
     - placement
     - -0.023
     - -0.043
     - not read
     - not routed
     - not routed
     - 39,274 (synthesis)
     - 127.0 x 152.0 die, 48%
     - ``r01_r02_sizing.rst``
   * - r03
     - ``ffx_top``
     - placement
     - +0.101
     - 0
     - not read
     - 0 (trial global route)
     - not routed
     - 31,768 (synthesis)
     - 268.2 x 429.0 die
     - ``r03_top_placement.rst``
   * - r04
     - ``ffx_slice``
     - GDS, full sign-off
     - +0.069
     - 0
     - +0.002
     - 0
     - 0
     - 47,964 placed
     - 127.0 x 152.0 die, 50.7%
     - ``r04_slice_signoff.rst``
   * - r05
     - ``ffx_top``
     - GDS
     - +0.098
     - 0
     - +0.005
     - 0
     - 0
     - 47,765 placed
     - 268.2 x 429.0 die
     - ``r05_top_routed.rst``
   * - r06
     - both
     - mutation check
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not applicable
     - not applicable
     - ``r06_mutants.rst``
   * - r07
     - ``ffx_slice``, idle-close queue
     - GDS, full sign-off
     - +0.073
     - 0
     - +0.006
     - 0
     - 0
     - 50,149 placed
     - 127.0 x 152.0 die, 52.0%
     - ``r07_slice_rebuild.rst``
   * - r08
     - ``ffx_top``, grid and bumps
     - GDS, power and IR checks
     - +0.060 (flow)
     - 0
     - +0.002 (flow)
     - 0
     - 0
     - 47,278 placed
     - 268.2 x 429.0 die
     - ``r08_top_ir.rst``
   * - r09
     - both, clean checkout
     - GDS, full sign-off (PASS at both levels)
     - +0.073 slice, +0.116 top
     - 0
     - +0.006 slice, +0.006 top
     - 0
     - 0
     - 50,149 and 51,746 placed
     - 127.0 x 152.0 and 268.2 x 429.0 die
     - ``r09_release.rst``
   * - r10
     - both, clean checkout
     - GDS, ``make signoff`` (PASS at both levels, figures as recorded)
     - +0.073 slice, +0.116 top
     - 0
     - +0.006 slice, +0.006 top
     - 0
     - 0
     - 50,149 and 51,746 placed
     - 127.0 x 152.0 and 268.2 x 429.0 die
     - ``r10_clean_signoff.rst``
   * - r11
     - ``ffx_slice_eco``, kit update
     - GDS, full sign-off (PASS)
     - +0.058
     - 0
     - +0.008
     - 0
     - 0
     - 41,833 (synthesis in the update's cells), 53,125 placed
     - 127.0 x 152.0 die, 56.9%
     - ``r11_kit_update_eco.rst``
   * - r11
     - ``ffx_top_eco``, kit update
     - GDS, full sign-off (PASS)
     - +0.109
     - 0
     - +0.008
     - 0
     - 0
     - 35,099 (synthesis in the update's cells), 55,398 placed
     - 268.2 x 429.0 die
     - ``r11_kit_update_eco.rst``
   * - r12
     - ``ffx_top``, testbench only
     - function checks of the sign-off command (bench, mutants, coverage)
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - unchanged
     - ``r12_mutants.rst``
   * - r13
     - ``ffx_slice``, release 1.0
     - GDS, full sign-off at the release bars (PASS)
     - +0.073
     - 0
     - +0.006
     - 0
     - 0
     - 39,569 (synthesis), 50,149 placed
     - 127.0 x 152.0 die, 52.0%
     - ``r13_release.rst``
   * - r13
     - ``ffx_top``, release 1.0
     - GDS, full sign-off at the release bars (PASS)
     - +0.116
     - 0
     - +0.006
     - 0
     - 0
     - 31,720 (synthesis), 51,746 placed
     - 268.2 x 429.0 die
     - ``r13_release.rst``
   * - r13
     - ``ffx_slice_eco``, release 1.0
     - GDS, full sign-off at the release bars (PASS)
     - +0.058
     - 0
     - +0.008
     - 0
     - 0
     - 41,833 (synthesis in the update's cells), 53,125 placed
     - 127.0 x 152.0 die, 56.9%
     - ``r13_release.rst``
   * - r13
     - ``ffx_top_eco``, release 1.0
     - GDS, full sign-off at the release bars (PASS)
     - +0.109
     - 0
     - +0.008
     - 0
     - 0
     - 35,099 (synthesis in the update's cells), 55,398 placed
     - 268.2 x 429.0 die
     - ``r13_release.rst``
   * - r14
     - ``ffx_slice_1g1``, 1.1 GHz grade
     - GDS, full sign-off at 909 ps (PASS)
     - +0.063
     - 0
     - +0.006
     - 0
     - 0
     - 39,527 (synthesis), 49,242 placed
     - 127.0 x 152.0 die, 56.2%
     - ``r14_grade_1g1.rst``
   * - r14
     - ``ffx_top_1g1``, 1.1 GHz grade
     - GDS, full sign-off at 909 ps (PASS)
     - +0.045
     - 0
     - +0.008
     - 0
     - 0
     - 30,889 (synthesis), 48,731 placed
     - 268.2 x 429.0 die
     - ``r14_grade_1g1.rst``
   * - r15
     - ``ffx_slice``, release 1.1
     - GDS, full sign-off at the release bars (PASS)
     - +0.073
     - 0
     - +0.006
     - 0
     - 0
     - 39,569 (synthesis), 50,149 placed
     - 127.0 x 152.0 die, 52.0%
     - ``r15_release_1g1.rst``
   * - r15
     - ``ffx_top``, release 1.1
     - GDS, full sign-off at the release bars (PASS)
     - +0.116
     - 0
     - +0.006
     - 0
     - 0
     - 31,720 (synthesis), 51,746 placed
     - 268.2 x 429.0 die
     - ``r15_release_1g1.rst``
   * - r15
     - ``ffx_slice_eco``, release 1.1
     - GDS, full sign-off at the release bars (PASS)
     - +0.058
     - 0
     - +0.008
     - 0
     - 0
     - 41,833 (synthesis in the update's cells), 53,125 placed
     - 127.0 x 152.0 die, 56.9%
     - ``r15_release_1g1.rst``
   * - r15
     - ``ffx_top_eco``, release 1.1
     - GDS, full sign-off at the release bars (PASS)
     - +0.109
     - 0
     - +0.008
     - 0
     - 0
     - 35,099 (synthesis in the update's cells), 55,398 placed
     - 268.2 x 429.0 die
     - ``r15_release_1g1.rst``
   * - r15
     - ``ffx_slice_1g1``, release 1.1
     - GDS, full sign-off at 909 ps at the release bars (PASS)
     - +0.063
     - 0
     - +0.006
     - 0
     - 0
     - 39,527 (synthesis), 49,242 placed
     - 127.0 x 152.0 die, 56.2%
     - ``r15_release_1g1.rst``
   * - r15
     - ``ffx_top_1g1``, release 1.1
     - GDS, full sign-off at 909 ps at the release bars (PASS)
     - +0.045
     - 0
     - +0.008
     - 0
     - 0
     - 30,889 (synthesis), 48,731 placed
     - 268.2 x 429.0 die
     - ``r15_release_1g1.rst``
   * - r16
     - ``ffx_slice_1g1``, testbench only
     - the stored-sums bench, and the command's bench, coverage and
       mutation checks with it
     - not run
     - not run
     - not run
     - not run
     - not run
     - unchanged
     - unchanged
     - ``r16_stored_sums.rst``
   * - r17
     - ``ffx_top_eco2``, the record timestamp ECO on ``ffx_top_eco``
     - first pass stopped at detailed route (77,932 violations); with the
       fixes GDS, full sign-off (PASS, 31 checks)
     - +0.037 (flow), +0.090 (sign-off), +0.016 (flat)
     - 0
     - +0.011 (flow), +0.008 (sign-off and flat)
     - 1,168 tracks in the first pass, then 0 after the edit and 5 after
       the repair (tracks over the adjusted capacity)
     - 0
     - 57,803 placed, 2,405 added by the ECO
     - 268.2 x 429.0 die, as signed
     - ``r17_record_timestamp_eco.rst``
   * - r18
     - all seven configurations, release 1.2
     - ``make signoff`` from a clean checkout at commit 3b86e26: every
       level rebuilt and signed off at the release bars (7 of 7 PASS, 55
       steps)
     - as signed (``ffx_top_eco2`` +0.090, ``ffx_top_1g1`` +0.045 at
       909 ps)
     - 0
     - as signed (+0.006 to +0.008)
     - as signed
     - 0
     - as signed, 282 files byte for byte
     - as signed
     - ``r18_release_1_2.rst``
   * - r19
     - all seven configurations, rebuilt from the repaired RTL
     - every level rebuilt to GDS, the ECOs on the rebuilt databases, full
       sign-off at the default bars with ``--record`` (7 of 7 PASS) and 50
       own steps
     - ``ffx_slice`` +73.2, ``ffx_top`` +108.1, ``ffx_slice_eco`` +57.5, ``ffx_top_eco`` +97.5, ``ffx_slice_1g1`` +42.0, ``ffx_top_1g1`` +49.5, ``ffx_top_eco2`` +71.3 ps (sign-off, SS)
     - 0
     - +4.8 to +10.3 ps (sign-off, FF)
     - revision 2's repair 3 tracks at 3 gcell edges (12 before its fix)
     - 0
     - 50,445, 51,286, 53,282, 54,937, 49,958, 48,393, 57,310 placed
     - outlines as released
     - ``r19_reset_and_idle_closes.rst``
