r13: release 1.0, make signoff from a clean checkout at the release bars
========================================================================

Release 1.0 covers both builds of both levels. A fresh clone at commit
32c1955 with an empty build folder ran ``SIGNOFF_JOBS=12
SIGNOFF_RELEASE=1 make THREADS=8 signoff`` once. It rebuilt both levels from
the RTL to GDS, the kit update's ECO of each, and the hand-off views of all
four sets, then ran the sign-off command with ``--release`` on every
configuration and the project's own checks beside it. Nothing was recorded,
so the command's ``record`` check compared every main figure with
``runs/signoff.csv`` (runs r09 and r11).

The run took 124 minutes on the machine's 15 cores: 15 for the builds
(both levels, both ECOs and every view), 26 for the two slices' sign-off
runs side by side (6 jobs each), 41 for the top's and 42 for the ECO top's
(12 jobs each). The own checks ran beside the slices' runs on 3 threads.
Every configuration passed, and so did every own check:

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
   * - ``ffx_top``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``ffx_top_eco``
     - SIGNOFF PASS
     - 31 passed; not applicable: antenna, rebuilt, faults

The rebuilt databases are those of the signed runs. All 88 DEF, netlist,
flow SPEF, Liberty, LEF and SDC files of both levels, both ECOs and the four
view sets, with the kit's banned list and cell map, came out byte for byte
as in the working build from which r09's and r11's figures were read, and
so did the 12 hand-off SPEF files apart from their date line. The GDS files
were not compared, since they carry time stamps. The sign-off
figures are therefore those of r09 and r11, apart from the top's mutation
score (run record r12).

Own checks
----------

All 22 own steps passed, each with its broken inputs failing as they must
(excerpts in ``runs/excerpts/r13_own_checks.txt``, the command's lines in
``runs/excerpts/r13_signoff.txt`` and the run's summary in
``runs/excerpts/r13_make_signoff.txt``):

.. code-block:: text

   signoff: 26 passed, 0 failed
   slice_floorplan       check_floorplan: utilization 0.516, chains of 2520, 2521, 2520, 2521 flops: PASS
   slice_cells           SLVT share 4.4% of all standard cells: PASS
   top_cells             SLVT share 2.4% of logic cells: PASS
   top_layout            outline, channels, keep-out, pin sides: PASS (and on the ECO)
   flat_timing           func SS +45.55 / +13.75, FF +246.35 / +6.13 ps: PASS
   eco_flat_timing       func SS +16.31 / +19.22, FF +232.52 / +7.86 ps: PASS
   slice_scan, top_scan  4 of 4 chains (10,082 flops), 21 of 21 (52,338 flops): PASS (and on the ECO)
   eco_targets           no banned cell in 55,407 + 53,133 instances, 8 and 9 macros and slices in place: PASS
   views                 4 sets: GDS, abstract, 3 Liberty, netlist with 3 SPEF and 2 SDC each: PASS
   views_broken          cut Liberty view and missing SDC both fail: PASS

Flat timing on the hand-off SPEF
--------------------------------

The hand-off SPEF is new in this release. The router's own extraction
leaves the vias' resistance out, although its database holds the kit's 17.2
ohm a cut on V1 to V3. OpenROAD's extraction of the final DEF with the same
cut values equals the sign-off command's, byte for byte apart from the date,
so the hand-off SPEF is written that way and flat timing now reads it. On a
frozen slice net of 196.4 ohm in the router's SPEF it reads 201.3 ohm.

.. list-table:: Flat timing before and after, slack in ps
   :header-rows: 1

   * - Build, mode and corner
     - Setup, router's SPEF
     - Setup, hand-off SPEF
     - Hold, router's SPEF
     - Hold, hand-off SPEF
   * - frozen, func SS
     - +64.84
     - +45.55
     - +18.93
     - +13.75
   * - frozen, func FF
     - +267.47
     - +246.35
     - +6.21
     - +6.13
   * - ECO, func SS
     - +24.90
     - +16.31
     - +23.17
     - +19.22
   * - ECO, func FF
     - +245.14
     - +232.52
     - +7.84
     - +7.86

The worst setup path is still a slice's scan output to the top's
``scan_out`` port, which crosses a slice and the top on long wires. The
slices' Liberty views and the layout's repairs keep the router's
extraction, so the top's own sign-off times the slices about 2% fast on
wire resistance. Flat timing across the hierarchy, which is the figure for
paths through both levels, meets every path in both builds.

Drivers without parasitics
--------------------------

Flat timing lists 58 drivers without parasitics in both builds, the same
in every mode and corner. None should have them, since none drives a wire:

.. list-table::
   :header-rows: 1

   * - Drivers
     - Where
     - Why there is no wire
   * - 20 ``CON`` outputs of ``FAx1``
     - 8 at the top, 3 in each slice
     - the full adder's inverted carry is not used, and the output is left
       unconnected
   * - 22 ``CON`` outputs of ``FAx1``
     - 2 at the top, 5 in each slice
     - the net has the driver alone, so the router gives it no wire
   * - 16 ``rd_out[63:56]`` of ``u_lookup.u_way0.u_macro`` and ``u_way1``
     - the flow table's two SRAMs
     - the table's words hold 56 bits, the top byte is written as zero and
       never read, so synthesis leaves the pins on nets without loads

What changed for the release
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Hand-off views
     - the slice's LEF, Liberty, netlist, GDS and one SDC; the top's final
       database only
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC
       per mode of both levels in both builds (``make views``), read back
       by ``make check-views``
   * - The top's abstract over the keep-out
     - not written
     - M1 to M4 open over the keep-out, every layer closed elsewhere
   * - Top mutants caught
     - 27 of 30, 17 of 20
     - 29 of 30, 17 of 20 (run record r12)
   * - CI in a fresh clone with an empty home folder
     - 22 minutes (c62d041), 21 to 26 in earlier landings
     - 12.7 minutes (85e1b41) and 13.4 minutes (53aa8fa), every step kept
   * - Sign-off runs in ``make signoff``
     - one after the other
     - the two slices together, each top after its slice, the own checks
       beside them

Found while preparing the release
---------------------------------

* The views check first read no clock from a written SDC, because the
  timer's output capture hid an error in the command it wrapped (a local
  variable out of its scope). The check now names the file globally, and
  its broken inputs show that it fails on a cut Liberty view and on a
  missing SDC.
* The flow's extraction leaves the vias' resistance out (above). The
  frozen databases and the slices' Liberty views were not rebuilt for it,
  since that would change the signed layouts, and the item stays open in
  the README.
* Flat timing's new budget section shows that the slice's scan pins, which
  keep the starting budget of 0.40 ns, see 579 ps of the cycle before
  ``scan_in`` and 721 ps after ``scan_out`` in func in the final top. Those
  paths meet in flat timing and carry data only in shift.
* A release run of the slice on the working build before the release
  (``--release``, 4 jobs) passed, so the release bars asked nothing more
  of this design than the sign-off run.

Not run here: DRC over every window (the command samples them), and any
check of the memories beyond their typical-only views.
