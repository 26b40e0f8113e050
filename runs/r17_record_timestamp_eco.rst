r17: the record timestamp ECO on the kit update's top (revision 2)
==================================================================

Revision 2 adds T, the time of each record's last counted packet, to beat
0 bits 215:176, and the ID 0x46465802 (interface specification,
"Revisions"). The RTL change is a patch (``eco/rtl.patch``), and the ECO is
four scripted stages on the signed ``ffx_top_eco`` database
(``flow/eco2/``, plan "Record timestamp ECO"). This record gives the first
pass and each class of fix, with the figures before and after. The stages
take under a minute each on 8 threads, so each attempt was judged at
global route and every fix went into the next run.

First pass: one read with a shared decode
-----------------------------------------

The first edit stage added one 64-way read of all 40 bits (1,281 cells from
synthesis, with one decode of the slot shared by all bits) and placed each
new cell at the mean of the pins on its nets, inside the arrival flops'
region. The decode's nets pull every cell they reach, so the whole read
gathered in the middle of the slot state:

.. code-block:: text

   [WARNING DPL-9537] On the routed layout 1216 cell(s) moved over 12 rows, eco2_time_read__2515_ by 32.9 um
   [INFO GRT-9010] 1010 gcell edges exceed the adjusted capacity by 1168 tracks
   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 171% near (69.5, 351.1) um

The repair on those global routes then met a second cause. The routes'
estimate reads the signed design's ``scan_en`` paths into the ring's flops
at -19.5 ps, which extraction signed at +41.4 ps, and the repair resized
2,812 old cells (977 of them to a faster Vt) after them. Detailed routing
on that database was tried once and ended with 77,932 violations, mostly
shorts and end-of-line spacing in the slot state, where the router found
more nets than tracks; it was stopped there.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Fix
     - Before
     - After
   * - Repair
     - The estimate on global routes reads old paths up to 30 ps worse than
       the signed extraction.
     - At global route only the change's cells may be sized and only the
       nets that touch them buffered; the routed repair stays free.
     - 2,812 cells resized, 100 buffers
     - no old cell resized, 65 moved by the repair's legalization
   * - Logic
     - A shared decode makes one net of each of its outputs across the
       whole region.
     - One read for each bit (53 cells, its own decode), 2,120 cells in all
     - 1,168 tracks over
     - 167 tracks over
   * - Placement
     - Each copy started at the region's centre, and the slot select that
       all copies share pulled their decodes there.
     - Each copy starts at its bit's 64 arrival flops, and nets with more
       than 16 pulling pins pull nothing.
     - 167 tracks over, copies 8 to 11 um from their bits
     - no overflow after the edit, each copy within 2 um of its bit
   * - Clock
     - Placed at its group of flops, a buffer stretched its leaf's wire.
       Placed at its leaf, with only the slot state's own leaves to choose
       from, it drove a long wire to its group.
     - Groups of 10 flops, each buffer beside the driver of the nearest
       ungated leaf of the whole top whose slew at SS on the signed wires
       is at most 40 ps
     - leaves at up to 83.1 ps, then new clock nets at up to 109.6 ps
     - leaves at most 36.8 ps, new clock nets at most 52.7 ps

With all four fixes the edit stage's global routes have no overflow, and
the repair's buffers leave 5 gcell edges one track over the router's
adjusted capacity, each with free tracks. Detailed routing then ended with
no violation in 20 s, and the routed repair found nothing to mend.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (flow, SS setup and FF hold on the router's extraction)
     - ``ffx_top_eco``
     - ``ffx_top_eco2``
   * - Worst setup at SS, worst hold at FF
     - +41.4 ps, +11.3 ps
     - +37.2 ps, +10.6 ps
   * - ``u_export.slot`` into ``info_time``, setup and hold
     - 
     - +126.7 ps, +36.5 ps
   * - The queue's data pins 215:176, setup and hold
     - 
     - +76.1 ps, +24.9 ps
   * - The ID read into the ring's output flops
     - 
     - +4,592.6 ps, +40.0 ps
   * - Logic cells, SLVT share
     - 55,398, 2.7%
     - 57,803, 2.9%
   * - Clock slew at SS, new clock nets and their leaves
     - 
     - at most 52.7 ps and 36.8 ps

``scripts/check_eco2.py`` against the signed kit-update top:

.. code-block:: text

   check_eco2: pass outline: DIEAREA ( 0 0 ) ( 268164 429030 ) and 2175 rows as signed
   check_eco2: pass pins: all 1092 ports keep their shapes and placement
   check_eco2: pass pin_order: signal ports in the signed order on every edge (east 259, south 145, west 686)
   check_eco2: pass blocks: all 5 macros and 4 slices keep master, place and orientation
   check_eco2: pass banned: none of 57812 netlist instances and 57812 layout cells is a banned cell
   check_eco2: figures: cells_added 2405, cells_removed 0, cells_resized 0, cells_moved 65, nets_rerouted 3209, nets_added 2405, nets_removed 0, nets_reconnected 2700
   check_eco2: instances by class: change 2230, clock 4, electrical 107, setup 77, hold 57, legalization 0, routed 0, unclassified 0
   check_eco2: pass classes: all 2470 changed instances have a class entry

The 40 flops went into chains 16 and 17 (18 and 22 flops), the chains
nearest the slot state, so those are now 2,950 and 2,954 flops long against
2,932 for chains 18 and 19, and the scan shift passes through all 21
chains. No target covers the chains' balance.

Flow and sign-off extraction
----------------------------

The layout stages time on the router's extraction, which leaves the vias'
resistance out, however it is asked (``tools/README.rst``, "Extraction"),
so the routed repair could not time with them, and the item stands open as
a ``tool:`` row. The hand-off SPEF, which the open tool extracts from the
final DEF with the vias and which equals the sign-off command's extraction,
gives these slacks on the same database, timed the same way:

.. list-table::
   :header-rows: 1

   * - Paths
     - Router's extraction
     - Hand-off SPEF
     - Difference
   * - Worst setup at SS, whole top
     - +37.2 ps
     - +29.8 ps
     - -7.4 ps
   * - Worst hold at FF, whole top
     - +10.6 ps
     - +10.7 ps
     - +0.1 ps
   * - ``u_export.slot`` into ``info_time``, setup and hold
     - +126.7 ps, +36.5 ps
     - +155.7 ps, +34.5 ps
     - +29.0 ps, -2.0 ps
   * - The queue's data pins 215:176, setup and hold
     - +76.1 ps, +24.9 ps
     - +89.5 ps, +23.9 ps
     - +13.4 ps, -1.0 ps
   * - The ID read, setup and hold
     - +4,592.6 ps, +40.0 ps
     - +4,620.7 ps, +38.8 ps
     - +28.1 ps, -1.2 ps

The two extractions differ in capacitance too, so the change's long paths
gain at sign-off while the top's worst path loses 7.4 ps, more than the
routed repair's 5 ps margin but inside its slack. Hold moves by at most
2 ps.

Sign-off
--------

The first sign-off run of the result failed four checks, none of them on
function or timing. The edit stage had named the 40 flops with bare
brackets, which the DEF reads as bus bits, so the command's extraction left
153 nets around them without parasitics and its power and IR runs found a
net missing. The [frozen] exceptions named the new clock nets, which that
check does not report as changes, the record had no row yet, and the
``tool:`` row for the vias stood under the configuration's name, which must
name one of its checks, so the fault runs stopped. The flops now escape
their brackets as the synthesized registers do, the new nets have none, the
exceptions name the flops and their buffers, and the row stands under a key
of its own. The layout's figures did not move.

The second run (``signoff run signoff/ffx_top_eco2.toml -j 8 --record``,
commit 2efe96a, 112 minutes beside other runs) gave SIGNOFF PASS with 31
checks (``runs/excerpts/r17_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ffx_top_eco``
     - ``ffx_top_eco2``
   * - Setup at SS, hold at FF
     - +108.5 ps, +8.4 ps
     - +89.9 ps, +8.1 ps
   * - Flat timing on the hand-off SPEF, setup at SS and hold at FF
     - +16.3 ps, +7.9 ps
     - +16.0 ps, +7.9 ps
   * - Clock slew (TT), clock skew
     - 38.3 ps, 38.9 ps
     - 39.2 ps, 55.2 ps
   * - Power on the workload (TT), IR drop
     - 322.2 mW, 1.35%
     - 322.9 mW, 1.35%
   * - Synthesized cells, placed cells
     - 35,099 in the update's cells, 55,398
     - 31,485 synthesized on the updated kit, 57,803
   * - [frozen]: added, removed, resized, moved, nets rerouted
     - 6,658, 3,006, 14,138, 8,944, 34,600 (against ``ffx_top``)
     - 2,405, 0, 0, 65, 5,614 (against ``ffx_top_eco``)
   * - Coverage of lines and branches, mutants caught
     - 99.7% and 99.1%, 29 of 30 and 17 of 20
     - 99.7% and 99.1%, 29 of 30 and 17 of 20
   * - Planted faults caught
     - none listed
     - 6 of 6

The clock's skew grows by the new buffers' level, and the ports' registers
keep theirs (the ``clocks`` check, 16 of 16). The survivors are the released
top's 16, 91, 97 and 98. The project's own checks of revision 2 all passed
(``runs/excerpts/r17_own_checks.txt``), each with its broken inputs.

A clean clone at commit 68af563 rebuilt every level with ``make``, without
the sign-off runs, in 43 minutes at 4 threads: all 282 DEF, netlist, SPEF,
Liberty, LEF, SDC and list files came out byte for byte as in release run
r15 and in this run's build (116 of the released configurations and their
views, 64 of the updated kit, 71 of the grade and 31 of revision 2), apart
from the date line of each hand-off SPEF. The GDS files, which carry time
stamps, were not compared.

The released builds' gap
------------------------

Every arrival time of the locked top testbench is a multiple of 16 below
2^23, so the released build's inter-arrival time was never driven across
the wrap, off the 16 ns grid or into saturation. The timestamp bench
(``tests/timestamps``) drives 8 rounds of flows from random 40-bit bases,
a quarter of them across the wrap, and checks every record's time fields
against its own scoreboard. It passes on the release, the grade and
revision 2 (``make check-times``), and ends in BENCH FAIL on each of four
broken gap computations (``make check-times-broken``): the difference
without the wrap, the floor of each time instead of the difference's, no
saturation, and saturation from 2^32 only. It found no fault in the
released RTL. It is an extra bench of ``ffx_top``, ``ffx_top_eco``,
``ffx_top_1g1`` and, with ``+revision=2``, ``ffx_top_eco2``; CI runs it in
the function checks of ``ffx_top``, ``ffx_top_1g1`` and ``ffx_top_eco2``.

A run at the release bars (``--release -j 12``, commit fb9fdaa) was
started at the end of the session and stopped before its faults and record
checks: all 30 checks that it reached passed (antenna and rebuilt not
applicable), bench, coverage and mutants among them, which at these bars
count the design's own bench alone. Not run: the whole of
that check list at the release bars, and ``make signoff`` of all seven
configurations; both belong to release 1.2.
