r14: the 1.1 GHz grade, from its first placement to sign-off
==============================================================

The grade builds both levels from the RTL on the updated kit at 909 ps, with
the define ``FFX_GRADE_1G1`` (``make grade-1g1``). Every layout ran on eight
threads. This record follows the first synthesis and placements, each class
of fault that the runs showed with its fix, and the sign-off of both levels.

First synthesis and placement
-----------------------------

The reduction's extra stage was in from the first synthesis. The slice
synthesized to 39,646 cells (10,617 registers, 533 more than at 1.0 GHz) and
the top to 30,760. Synthesis estimated both within 132 ps of the clock
before layout.

.. code-block:: text

   ffx_slice: [FLOW-040] 39646 cells, 10617 of them registers, area 8711.3; the clock of 909 ps is missed by 132 ps, by an estimate of the layout
   ffx_top:   [FLOW-040] 30760 cells, 12020 of them registers, area 8922.1; the clock of 909 ps is missed by 14 ps, by an estimate of the layout

The first slice placement, still with the 1.0 GHz budgets, read -1.45 ps on
the merge (``u_sweep.merge_group`` to ``merged``) and +12.9 ps on the
products, so both levels were within 5% of the period before the full pass.
The plan lists the worst path of each stage. The slice then ran to GDS at
+11.7 ps setup at SS and +7.7 ps hold at FF in the flow, with 9.8% SLVT.

Slice budgets and the scan input
--------------------------------

The first top placement, with a pipeline flop only on each slice chain's
way out, measured the time outside each slice pin
(``reports/3_place_budgets.rpt``).

.. code-block:: text

   group            side       slice0    slice1    slice2    slice3     worst
   snippet beats    input       143.0     215.2     453.8     238.4     453.8
   command ready    output      496.9     536.2     612.2     615.4     615.4
   scan in          input       678.4     702.2     625.8     631.3     702.2
   scan out         output      252.1     238.4     148.2     142.9     252.1

A 750 ps budget for the scan inputs left the slice 129 ps from its pins to
its first chain flops, and the slice's hold repair could not fit its delay
into that window: hold at FF stayed at -7.3 ps on ``scan_in[3]``. The scan
input got its pipeline flop too, and the next placement measured 382 ps.
The budgets were then set to the worst slice plus 20 ps, rounded up to
50 ps (plan, "Partition budgets of the grade"), and the slice was rebuilt on
them: +56.3 ps setup at SS and +5.4 ps hold at FF in the flow, 7.8% SLVT.

Classes of fault at the top
---------------------------

Each fix went into the next run, and the table gives the top's flow figures
(SS setup, FF hold, after the final stage) before and after it.

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - Before
     - After
   * - Channel input setup
     - The placer pulled the last flop of top chain 16
       (``u_ingress2.g_entry[0].stored[39]``) and its clock gate from the
       strip to the south edge toward ``scan_out[16]``. The gate's long
       clock branch made the whole entry late at FF, and hold repair put
       ten buffers into each ``ch2`` input.
     - Pipeline flops at both ends of the top's own chains as well
     - -24.8 ps (``ch2_tuser[94]``)
     - the channel inputs at +28 ps and more
   * - ``scan_en`` into the ring domain
     - In the flow, ``scan_en`` is free and its paths into the ring
       domain's clock gates took the crossing's bound of one core cycle.
       They read -207 ps and put 59 ns of negative slack into every
       repair. Sign-off never times them, since each mode holds
       ``scan_en``.
     - The grade's constraints bound them by one shift cycle.
     - -207.0 ps, TNS -44.8 ns
     - +44.3 ps, TNS 0
   * - Hold at the scan ports' flops
     - The pipeline flops sit at the ends of long clock branches in the
       channels. Detailed routing took up to 30 ps of their hold at SS,
       and sign-off read ``scan_in[14]`` at -14.4 ps at SS, 7.5 ps below
       the flow.
     - A last repair on extracted wires (``5_3_routed_repair``, hold
       margin 12 ps)
     - -6.9 ps at SS in the flow
     - +12.2 ps
   * - Port nets of the top's chains
     - The stitch moved ``scan_in[16]`` to a new net and left the port's
       old net to the flop. Sign-off found four nets with two drivers and
       four undriven buffer inputs.
     - The port keeps its own net, and the flop takes the chain's side.
     - 2 structure faults
     - none
   * - The slices' scan inputs against the RTL
     - Sign-off compares every input of a hardened block with the RTL in
       func, and the stitch's flop in front of each slice's ``scan_in``
       made all 16 pins differ (equiv and rtl). ``[[inserted]]`` takes
       ports only, and a slice pin is none.
     - The flop moved into the top's RTL under the grade's define
       (``slice_scan_in``), a plain flop outside every chain. The stitch
       keeps its flops on the slices' way out and at both ends of the top's
       chains.
     - equiv and rtl, 16 of 1103 macro inputs differ
     - both pass
   * - Budgets overrun between runs
     - A group's time outside the slice moved by up to 60 ps from one top
       placement to the next, as the slice's views and the stitch changed:
       the beats into ``u_slice2`` read 423 to 489 ps at placement, and
       the result ready and scan input groups went past a 20 ps margin.
     - The budgets take the worst slice plus 50 ps.
     - 2 groups over their budget at placement
     - flat timing on the final top keeps 44 ps or more at every group

The last run (``make grade-1g1`` at commit 92c2f32) ended at +45.2 ps of
setup at SS, +12.1 ps of hold at FF and 3.2% SLVT in the top's flow, with
48,731 cells, and at +53.9 ps, +7.0 ps and 7.8% in the slice's, with 49,242
cells. Flat timing across the hierarchy on the hand-off SPEF reads +44.1
ps of setup and +19.5 ps of hold at SS in func, and +6.3 ps of hold at FF.

.. code-block:: text

   mode   corner setup WNS setup TNS  ends  hold WNS  hold TNS  ends unannot.  missing  SDC   time  verdict
   func   SS         44.06      0.00     0     19.46      0.00     0      137        0    0     14  PASS
   func   FF        196.77      0.00     0      6.30      0.00     0      137        0    0     16  PASS
   shift  SS        248.50      0.00     0     19.46      0.00     0      137        0    0     14  PASS
   shift  FF        606.68      0.00     0      6.30      0.00     0      137        0    0     17  PASS

Sign-off
--------

Both levels ran the sign-off command at its default bars on the last run's
databases, the slice first, since the top reads its report. Both runs
recorded their figures (``--record``), so ``runs/signoff.csv`` holds a row
set for each, which later runs compare with.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ffx_slice_1g1``
     - ``ffx_top_1g1``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at SS, worst path
     - +63.2 ps, ``res_ready`` to ``u_sctl.result_count``
     - +45.2 ps, ``ex_tready`` to the export's output clock gate
   * - Hold at FF
     - +6.3 ps
     - +8.2 ps
   * - IR drop (limit)
     - 0.62% (0.8%)
     - 1.49% (1.7%)
   * - Power on the workload, TT
     - 77.5 mW
     - 357.0 mW with the four slices
   * - Cells, synthesized and placed
     - 39,527 and 49,242
     - 30,889 and 48,731
   * - Coverage, lines and branches
     - 98.9% and 98.4%
     - 99.5% and 98.8%
   * - Mutants caught
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The slice's survivors are 6, 91, 95 and 101, as in the released slice, and
110 (``u_reduce.stage_valid[5]`` stuck at 1 in slot 10's store enable), a
mutant of the grade's own indexing that the locked testbench does not
reach. The top's are 16, 91, 97 and 98, as released. The top's sign-off
took 60 minutes on eight threads, most of it in DRC on the sampled windows.
Before it, a top run without the port-net fix failed only its structure
check, and a run with the stitch's flop in front of the slices' scan inputs
failed only equiv and rtl (the classes above).

Rebuilt from a clean clone
--------------------------

A fresh clone at commit 92c2f32 with an empty build folder ran ``make
THREADS=4 views-slice images-slice final-top images-top kit-update
views-slice-eco eco-slice eco-top images-eco grade-1g1 views``. Against
release run r13, 118 DEF, netlist, SPEF, Liberty, LEF, SDC and list files
of the released levels, their ECO and their hand-off views came out byte
for byte the same, except that the 12 hand-off SPEF files differ in their
date line alone. Against the signed grade builds of this run, 69 files of
the grade and its views came out the same, with the same exception for its
9 SPEF files. The released build therefore keeps rebuilding as released,
and the grade rebuilds from committed files. An earlier clone at 1aa788d
had shown the same for 77 files of the released levels.

The grade's own checks (``checks_1g1.mk``, 18 targets with their broken
inputs) all passed on these builds at commit cb0e799, and CI passed in a
fresh clone with an empty home folder at the same commit, 20 steps in 14.7
minutes (``runs/excerpts/r14_signoff.txt``).

At the release bars
-------------------

On the same databases, the sign-off command then ran at its release bars
(``--release``, twelve jobs), slice first: ``ffx_slice_1g1`` SIGNOFF PASS
with 29 checks in 15 minutes, and ``ffx_top_1g1`` SIGNOFF PASS with 30
checks in 44 minutes. Each record check found every recorded figure again
within its tolerance.

Not run
-------

Release 1.1, ``make signoff`` from a clean checkout with
``SIGNOFF_RELEASE=1`` on all six configurations, has not run. The released
configurations were not signed off again in this run.
