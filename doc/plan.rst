Flow-feature extractor: the plan
================================

The flow-feature extractor of the campus switch takes the first eight
packets of each sampled new flow, cut to 128-byte snippets, from four 50 Gb/s
analytics channels. For every tracked flow it builds a 256-bin histogram of
the payload bytes and exports one record per flow with the packet count,
the wire lengths and inter-arrival times, the byte count N, the sum of
c·log2(c) and the entropy. The ports, registers and arithmetic are specified
in the interface specification, and the hand-off in the integration notes.

The design is built at two levels. The histogram slice ``ffx_slice`` is
hardened once and placed four times (``u_slice0`` to ``u_slice3``), one per
channel. The top ``ffx_top`` holds the flow table, slot allocation, packet
records, the entropy finisher, the export queue and the register-ring node.
Both are closed on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) and carried through
the late kit update by ECO.

The RTL froze at commit 3606bec, the last change to ``rtl/`` before release
1.0, and the lock fixed the outlines then. Since then a change to the RTL
needs a reason in a run record and goes in either under the grade's define
``FFX_GRADE_1G1`` ("1.1 GHz grade", run r14), which leaves the released
netlists as they are, or as a patch in ``eco/`` that make applies to a copy
("Record timestamp ECO", run r17). The released RTL, testbench and model
stay byte for byte.

The slot-tag scheme follows the address-management FIFO of "A Real-Time
HMAC-SM3 Acceleration Engine for High-Volume Packets" (section 4.2). A slot
number is taken from a free list when a flow is admitted, travels with the
flow's data through every stage, and is returned when the record has been
queued for export.

Measured figures below name the run (``r01``, ``r02``, listed in "Runs")
or the report that gave them. Reports are named as the flow writes them in
``build/ffx_slice/`` and ``build/ffx_top/``. Every figure that rests on the
memories' typical-only timing view is marked as an estimate.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 1.000 ns at SS, 0.63 V, 100 C, setup uncertainty 30 ps, hold 8 ps
   * - Ring clock ``ring_clk``
     - 10.000 ns, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
   * - Channel ports
     - input delay 450 ps, ``tready`` output delay 400 ps
   * - Export ports
     - output delay 550 ps, ``tready`` input delay 500 ps
   * - Ring ports
     - 4.5 ns in and out
   * - Threshold voltage
     - SLVT at most 35% of cells at each level
   * - Slice floorplan
     - 46% utilization, width to height 1 to 1.2
   * - Top floorplan
     - width to height 1 to 1.6 (tall), channels between slices at most
       12 um
   * - Keep-out
     - 30 x 30 um at the north-east corner, no cells, no routing below M5
   * - Layers
     - slices M1 to M6, top M1 to M7, M8 and M9 for power
   * - Static IR drop
     - 2.5% per rail, split 1.0% in the slice and 1.5% in the top
   * - Size
     - about 26,000 cells per slice and 14,000 at the top, 37 SRAMs

Slice
-----

One slice serves one channel and holds 16 flow slots. The snippet beats
enter a counting stage, the counts of a finished snippet are merged into the
slot's histogram by a sweep, and every sweep also reduces the merged
histogram to S and N. Snippet control orders the work and decides when the
next snippet may start.

Counting. The input stage registers one beat per cycle. Each of the eight
byte lanes is decoded to a 256-bit one-hot vector, masked by ``tkeep`` and
the payload offset, and every bin forms an increment of 0 to 8 by population
count, which is registered. Each bin has an 8-bit counter in each of two
banks. A snippet counts into one bank, and the next snippet uses the other
while the first is swept. The counter update is (clear ? 0 : count) +
increment, so a group is cleared on the same edge that hands it to the
sweep, and an ignored snippet clears its whole bank in one cycle.

Merging. The sweep visits the 256 bins of the slot in S = 256 / ``MERGE_W``
groups of ``MERGE_W`` bins. At the chosen width of 16 that is 16 groups. In
each group it reads one 64-bit word (four 16-bit bins) from each of four
register files, adds the frozen counters with saturation at 65535, and
writes the sums back. Odd and even groups use the two halves of the eight
files. The slot's first snippet ignores the stored words, so a freed slot is
never cleared.

Reduction. The merged bins of each group enter ``MERGE_W`` lanes that form
c·L(c) as two 16 x 6 products, and the lanes and groups are summed in a tree
of four-input adders. Each slot's S and N are kept in flops, and an idle
close returns the stored result without a sweep.

Idle closes go from the command register straight into a 16-entry queue of
their own in the sweep, so only snippet commands take places in the
command queue. Each snippet command carries the count of idle closes that
arrived before it. A close leaves its queue only after every snippet
command ahead of it has started its sweep, and rides an issue slot to the
reduction, one a cycle, never on a sweep's last group, so that only one
result reaches the result queue in a cycle. An idle close that came before
the sweep in flight may ride any of its other groups. One that came after
it waits for that sweep's issue when the sweep closes a slot (results leave
in command order) or merges the same slot (the close returns the last
merge). A sweep starts only when the idle closes ahead of it fit into its
first 15 groups. At most one close is outstanding per slot, so the queue
never overflows. A run of idle closes therefore delays no sweep and holds back
no snippet command. In the in-order command queue the closes would pile up
behind a snippet command that waits for its sweep, fill the queue and hold
the next snippet's command past its deadline.

Latency. With the last beat taken at cycle e, the counters are final at
e+3. Group g is read at e+3+g, merged at e+4+g and written at e+5+g. The
last of the 16 groups is in the histogram at e+20, three cycles inside the
required e+23 (S + 7). A following snippet of the same flow ends no earlier
than e+16 and reads group g at e+19+g at the earliest, long after that
group was written.

Acceptance. A first beat at cycle f is accepted only when f is at least S
cycles after the previous first beat and its bank's last group has been
handed to the sweep by f+2. A last beat is accepted only S cycles or more
after the previous last beat. A snippet of n beats therefore takes
max(n, 16) cycles, and a one-beat snippet, whose first beat is its last, is
also taken no sooner than 16 cycles after the previous snippet's last beat.

The second rule is what keeps short snippets inside their deadline. Take a
16-beat snippet A with its last beat at e and an 8-beat snippet B right
behind it. B's first beat may go at e+1, 16 cycles after A's. Without the
rule B ends at e+8, its sweep waits until A's has issued its last group at
e+18, and B's last word is written at e+36, five cycles past its deadline of
e+31. With the rule B's last beat waits until e+16, and the same e+36 is 20
cycles after it. The merge-deadline assertion in ``ffx_sweep`` checks this
bound on each snippet of 8 beats or more, and the worst merge age measured
over the eleven slice runs is this same 20.

Top
---

Each channel's ingress writes the pins into a four-entry FIFO that serves as
the skid buffer behind the registered ``tready`` and as a delay line. It
captures TUSER on the first beat and asks the lookup for the flow, and the
first beat leaves the FIFO no sooner than two cycles after the request was
taken, so that the slice has the snippet's command within its 10-cycle
deadline. The lookup serves the four channels in a fixed eight-cycle frame
on the two flow-table ways, allocates slots from four free-slot FIFOs, keeps
the per-slot state in flops, and writes the packet records. The export
takes the slices' results in turn, finishes the entropy with a restoring
divider that makes one quotient bit per cycle, queues the two-beat record
and frees the slot. It runs a fixed schedule of 15 cycles per result, which
covers the required one close per 16 cycles. The ring node holds the
configuration and the counters and crosses them between the clocks by
handshakes.

Sizing
------

``MERGE_W`` is the one parameter that moves the slice's size. The
requirements allow 16 to 64, but 64 would read and write 1,024 bits per
cycle where the eight register files give 512, which leaves 16 or 32. The
rule was to synthesize at 32 first and then take whichever of 16 and 32
gives the slice nearest 26,000 cells. The record "r01 and r02: choosing the
merge width" has the runs.

.. list-table::
   :header-rows: 1

   * - Run
     - ``MERGE_W``
     - Cells
     - Registers
     - Placed WNS (ns)
     - Die (um)
   * - r01
     - 32
     - 53,066
     - 11,876
     - +0.005
     - 139.9 x 167.4
   * - r02
     - 16
     - 39,274
     - 10,007
     - -0.023
     - 127.0 x 152.0
   * - r09 (frozen)
     - 16
     - 39,569
     - 10,084
     - +0.005
     - 127.008 x 152.010

The r09 row is r02's width with the later RTL fixes, as signed off
(``reports/1_synth_cells.rpt`` and ``reports/3_place_paths.rpt`` of the
slice). Neither width comes near 26,000, because the counter array alone
takes 21,341 cells at 16 (see "Slice by module" below) and about as many at
32, since its 256 bins do not depend on the width. The trial estimate left
it out. At 32 the reduction lanes take another 22,000 (record of r01 and
r02). We took 16, the nearer of the two, which is also well inside the
52,000 cells that the sign-off limits allow.

.. list-table:: What the width changes
   :header-rows: 1

   * - Figure
     - ``MERGE_W`` = 32
     - ``MERGE_W`` = 16
   * - Snippet spacing S
     - 8 cycles
     - 16 cycles
   * - Cycles for a snippet of n beats
     - max(n, 8)
     - max(n, 16)
   * - 16-beat snippets (128 bytes)
     - one beat per cycle
     - one beat per cycle
   * - 8-beat snippets (64-byte frames)
     - one beat per cycle
     - half rate
   * - Last word written after the last beat at e
     - e+12
     - e+20
   * - Merge deadline (S + 7)
     - 15 cycles
     - 23 cycles

The slice's workload goal (16-beat snippets, 1000 beats per 1000 cycles)
holds at 16, and the interface specification states the half rate for
64-byte frames.

We planned about 118,000 cells for the whole design, four slices of 26,000
and 14,000 at the top. The sign-off command counts the logic cells of the
four slices and of the top's own logic as 189,965 in the frozen build (run
r09) and 202,400 after the kit update's ECO (run r11), which is 61% and 72%
above the plan. These measured figures stand in place of the planned
118,000. Nothing in either level was padded or cut to meet the estimate.
The estimate is low, for the reasons given by module below, and both levels
pass the size check of the sign-off limits.

.. list-table:: Planned and measured cells
   :header-rows: 1

   * - Figure
     - Plan
     - Frozen build (r09)
     - After the ECO (r11)
   * - Each slice, synthesized
     - about 26,000
     - 39,569
     - 41,833
   * - Top's own logic, synthesized
     - about 14,000
     - 31,720
     - 35,099
   * - All levels, at sign-off
     - about 118,000
     - 189,965
     - 202,400

After the ECO the synthesized netlists are counted in the update's cells.
Sign-off counts a few cells fewer per level than the synthesis reports, so
its figure is 35 below four slices and one top by the synthesis counts in
r09, and 31 below in r11.

The product netlists are synthesized flat, so their cells carry no module.
For the figures by module, ``make sizes`` synthesizes each level once more
from the same RTL, constraints, library and cell rules, with every module
kept as a block of its own, and writes ``build/sizes/ffx_slice_modules.rpt``
and ``build/sizes/ffx_top_modules.rpt``. The flow never reads that run's
netlists, and its reports are not committed. Each report lists every module
with its instances, cells, registers and area, and every instance with the
cells below it. All figures by module in this section come from this
hierarchical run of the frozen build's sources, and the flat totals from
the product synthesis (``reports/1_synth_cells.rpt`` of each level). Cells
are standard cells. The memories, and the slices at the top, are macros and
are not counted, as in the flat totals.

Logic is not optimized across the kept borders, so the hierarchical run
comes out a little larger. The registers are the same in both runs (10,084
in the slice, 12,020 at the top), and the difference is all combinational.
It is small against every large module, so the shares below hold for the
flat netlists to within two points.

.. list-table:: Flat and hierarchical totals
   :header-rows: 1

   * - Level
     - Flat (product synthesis)
     - Hierarchical (report run)
     - Difference
   * - ``ffx_slice``
     - 39,569
     - 39,796
     - +227 (+0.6%)
   * - ``ffx_top``, own logic
     - 31,720
     - 32,346
     - +626 (+2.0%)

A module's cells below are its own, without the modules it instantiates.
The clock gates are counted on a row of their own.

Slice by module
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Share
   * - ``ffx_count``, counting stage
     - 1
     - 21,306
     - 53.5%
   * - ``ffx_reduce``, reduction
     - 1
     - 14,097
     - 35.4%
   * - ``ffx_sweep``, merging
     - 1
     - 2,155
     - 5.4%
   * - ``ffx_sctl``, snippet control
     - 1
     - 2,148
     - 5.4%
   * - ``ffx_clock_gate``
     - 77
     - 77
     - 0.2%
   * - ``ffx_reset_sync`` and the slice's own cells
     - 1
     - 13
     - 0.0%
   * - Total
     -
     - 39,796
     - 100%

The counting stage is the counter array, and it makes up most of the gap
to the trial estimate of 26,000, which left it out. Its 5,658 registers are
the two banks of 256 8-bit counters (4,096), the 256 registered 4-bit
increments (1,024), the 256 predecoded lane bits (eight lanes, each as two
one-hot halves of 16) and 282 in the pin, skid and head registers and the
control. Each bin also has logic of its own, which is the eight lane
matches, a population count of 0 to 8, an 8-bit adder behind the bank
select and its part of the hand-off to the sweep. Most of the other 15,648
cells, about 60 per bin, are this per-bin logic. With its 35 clock gates the
stage takes 21,341 cells, and the rest of the slice comes to 18,455, which
is below the estimate.

The reduction takes 14,097 cells. Each of its 16 lanes finds L(c) from the
leading one and the fraction table and forms c·L(c) as two 16 x 6
products, and trees of four-input adders sum the lanes into S and N. Its
2,710 registers hold the stored S and N of the 16 slots (16 x 60 bits) and
the pipeline of the lanes and the trees. The sweep holds the 16 saturating
16-bit merge adders, the frozen counts and merged words in flops, and the
idle-close queue. The histograms themselves are the eight register files
(``ffx_rf128x64``), which are macros. Snippet control is mostly its two
queues, of eight commands and of 16 results of 64 bits, which take 1,088 of
its 1,197 registers.

Top by module
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Cells
     - Share
   * - ``ffx_slots``, slot state
     - 1
     - 15,991
     - 49.4%
   * - ``ffx_lookup``, flow table lookup
     - 1
     - 5,085
     - 15.7%
   * - ``ffx_ingress``
     - 4
     - 4,097
     - 12.7%
   * - ``ffx_export``, entropy and export
     - 1
     - 2,275
     - 7.0%
   * - ``ffx_untracked``, untracked-flow buffer
     - 1
     - 1,534
     - 4.7%
   * - ``ffx_free_fifo``, free-slot lists
     - 4
     - 1,150
     - 3.6%
   * - ``ffx_ring``, ring node
     - 1
     - 1,089
     - 3.4%
   * - ``ffx_cmd_queue``, commands to the slices
     - 4
     - 643
     - 2.0%
   * - ``ffx_clock_gate``
     - 433
     - 433
     - 1.3%
   * - ``ffx_sync``, ``ffx_reset_sync``, ``ffx_records`` and the top's own
       cells
     - 6, 2, 1 and 1
     - 49
     - 0.2%
   * - Total
     -
     - 32,346
     - 100%

The slot state of the 64 slots is half of the top, and larger by itself
than the trial estimate of 14,000 for the whole top. It accounts for most
of the 17,720 cells by which the top's own logic exceeds that estimate.
Each slot keeps 97 bits in flops (control 4, generation 4, packet count 4,
age 12, arrival time 40, tag 24, set 8 and way 1), 6,208 of the module's
6,356 registers. Each also has its decoders, next-state logic for the
four sources that may meet in one cycle, a compare of its set with the
probes and six clock gates (384 in all). The 64-way read multiplexers for
the hit, the scanner's visit and the export's slot information come on
top, with the pick of the next done rewrite in each slice. That is about
250 cells per slot.

The flow table lookup takes 5,085 cells and 1,680 registers. The two ways
are 256 x 64 RAMs, so its cells are the frame pipeline, which checks both
ways against the slot state and the two writes in flight, decides and
writes each op, allocates slots, issues the snippet commands and forms the
wire length and inter-arrival time of each packet record. The packet
records themselves are the two register files and take only their write
mask (6 cells in ``ffx_records``). The ingress takes about 1,024 cells for
each channel, mostly its four-entry FIFO of 82-bit beats (328 flops) and
the lookup request. The export is the restoring divider with its 15-cycle
schedule and the record's two beats, and its queue of 32 records is the
64 x 256 RAM. The untracked-flow buffer holds eight entries of hash and age
with a matrix of recency bits (388 registers), and the four free-slot lists
and command queues, the ring node and the clock gates make up the rest.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
   * - Slice histograms, 16 slots x 256 bins x 16 bits
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.60
     - 8 per slice, 32 in all
   * - Flow table, one way each
     - ``fakeram_256x64`` (1RW)
     - 16.72 x 42.00
     - 2
   * - Packet records
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 2
   * - Export queue, 32 records
     - ``fakeram7_64x256`` (1RW)
     - 33.25 x 46.80
     - 1

Every macro has its pins on its west edge on M4 and blocks M1 to M4. Its
timing view is typical-only (0.218 ns clock to output, 0.050 ns setup and
hold), so the constraints derate it by 10% and every figure that rests on it
is an estimate.

Floorplans
----------

Slice outline
~~~~~~~~~~~~~

The core area is (standard-cell area after scan + 8 x 280.9 um²) / 0.46
with width to height 1 to 1.2. The floorplan script takes the cell area from
the synthesized netlist and counts each flop at the size of its scan twin,
which replaces it after the floorplan.

For r02 this is 8,602 um² including the eight register files, and the core
is 8,602 / 0.46 = 18,700 um². Its width is sqrt(18,700 / 1.2) = 124.8 um,
rounded up to the 0.054 um site, which gives 124.848 um. The height is 1.2
times that rounded up to the 0.27 um row, 149.850 um. With a 1.08 um margin
on each side the die is 127.008 x 152.010 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate
     - r02
     - Current build
   * - Cells after scan with the register files (um²)
     - 6,647
     - 8,602
     - 8,612
   * - Core (um)
     - 109.8 x 131.8
     - 124.848 x 149.850
     - 124.956 x 150.120
   * - Die (um)
     - about 110 x 132
     - 127.008 x 152.010
     - 127.116 x 152.280
   * - Utilization at floorplan
     - 46%
     - 46%
     - 46%
   * - Utilization placed
     -
     - 48%
     - 48%

The current build's figures come from the slice's ``logs/2_1_floorplan.log``
and ``reports/3_place_summary.rpt``. The estimate assumed 7,000 scan flops at
0.36 um² and 20,000 gates, about 4,400 um² of standard cells. The slice has
6,355 um² instead. The flop size was right (the 10,007 registers of the
routed slice take 3,655 um²), but there are 3,000 more of them, and the
logic is about 2,700 um² against 1,900 um², mostly the counter array that the
estimate left out. The outline grew by 14% in each direction.

The eight register files sit in one row on the south edge in four facing
pairs, the west one of each pair mirrored (``MY``), so each pair's pins open
into one channel that leads north. In the current build the channels are
12.852 um wide and the pairs 2.16 um apart, and the row's y (1.104 um) is on
the M4 track grid. Logic may fill only 40% of each channel, because the
channel carries the 420 pins of its pair. The merge and reduction pipeline
sits just north of the row. The counter array takes the band from 30% to 75%
of the logic height, held to 70% density, which also leaves room for the
larger cells of the late kit update. The input stage, command queue and
result queue sit at the north edge, where all signal pins are. The grid has
M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, and the slice's
power pins are its M6 straps.

Top outline
~~~~~~~~~~~

The top's outline follows from the slice's abstract. The four slices, all
unrotated, form a 2 x 2 array in the south part (``u_slice0`` north-west,
``u_slice1`` north-east, ``u_slice2`` south-west, ``u_slice3``
south-east). The two columns of 127.008 um are placed 12 um apart and
snapped to the M5 pitch (0.048 um), so that the slices' pins stay on the
top's tracks, which leaves a column channel of 11.952 um. With the margins
and the core rounded to sites the die is 268.164 um wide, and the 1:1.6
aspect sets the height to 429.030 um (1:1.600, tall). The rows are 152.01 um
high with a channel of 44 rows (11.880 um) between them, and what is left
above the north row is the strip for the top's logic and memories, 110.97 um
high. The strip and the channels give the top's 6,400 um² of cells about
27,900 um² of free area, a density of 23% (``logs/3_place.log`` of the top).

.. list-table:: Macros of the placed top (``3_place.def``)
   :header-rows: 1

   * - Instance
     - Macro
     - Lower left (um)
     - Orientation
   * - ``u_slice0``
     - ``ffx_slice``
     - 1.104, 164.970
     - R0
   * - ``u_slice1``
     - ``ffx_slice``
     - 140.064, 164.970
     - R0
   * - ``u_slice2``
     - ``ffx_slice``
     - 1.104, 1.080
     - R0
   * - ``u_slice3``
     - ``ffx_slice``
     - 140.064, 1.080
     - R0
   * - ``u_lookup.u_way0.u_macro``
     - ``fakeram_256x64``
     - 38.000, 385.872
     - MY
   * - ``u_lookup.u_way1.u_macro``
     - ``fakeram_256x64``
     - 68.700, 385.872
     - R0
   * - ``u_records.u_iat.u_macro``
     - ``fakeregfile_128x64``
     - 97.400, 394.224
     - MY
   * - ``u_records.u_wlen.u_macro``
     - ``fakeregfile_128x64``
     - 121.800, 394.224
     - R0
   * - ``u_export.u_queue.u_macro``
     - ``fakeram7_64x256``
     - 233.834, 350.208
     - R0

The flow-table ways and the record files hang from the top of the strip in
facing pairs in its west half, beside the ingress. The export queue stands
against the east edge with its top 2 um below the keep-out. The keep-out is
x 238.164 to 268.164 um and y 399.030 to 429.030 um. It has a placement
blockage, obstructions on M1 to M4 and cut rows, so neither taps nor rails
reach into it. The first placement still has 107 row-end tap cells and
their M1 and M2 rails reaching 0.25 um into its west edge, where the rows
end at 238.410 um, and that has to be fixed before the top is routed.

The slice's outline is a setting of its flow, 127.008 x 152.010 um, the
size that 46% utilization gave in the first full build. The top's floorplan,
its grid and the bump map in its sign-off configuration are built on it, and
the slice's later RTL change (about 390 cells) raised its utilization at the
floorplan to 46.2% instead of moving them.

Pins
~~~~

.. list-table:: Signal pins by edge (``3_place.def`` of each level)
   :header-rows: 1

   * - Level and edge
     - Ports
     - Pins
     - Layers
     - Span (um)
     - Share of tracks
   * - Slice, north
     - all signal ports (``sn_`` west, then clock, reset and scan, then
       ``cmd_`` and ``res_``)
     - 170
     - M5, every 0.48 um
     - 22.956 to 104.076
     - 10%
   * - Top, west
     - ``ch0_`` to ``ch3_`` (171 each, ``ch0_`` northmost), ``clk``,
       ``rst_n``
     - 686
     - M4 406, M6 280
     - 316.98 to 427.95
     - 17%
   * - Top, east
     - ``ex_``
     - 259
     - M4 153, M6 106
     - 316.98 to 398.03
     - 9%
   * - Top, south
     - ``ring_`` (102), ``scan_en``, ``scan_in``, ``scan_out`` (43)
     - 145
     - M5 88, M7 57
     - 128.112 to 140.064
     - 33%

The slice places its pins on every tenth M5 track (0.48 um), centred on the
north edge, which leaves nine of ten tracks across the span for the top's
wires to the pins. At the top, each channel gets a quarter of the strip's
west edge and ``clk`` and ``rst_n`` the lowest 8 um of it. Pins may sit on
adjacent tracks, and the 611 slots on or next to straps, fixed metal or
blockages are left out
(``logs/2_1_floorplan.log`` of the top). The share is the pin count over
the tracks of both layers along the span. The south edge is the crowded one,
since the ring and the scan ports must fit in the span of the central
channel. The pin placer also packs ``ch0_`` into 6.3 um at the south end of
its band, where it takes three of every four tracks.

Buses over the north row
~~~~~~~~~~~~~~~~~~~~~~~~

Slices take M1 to M6 and M6 is horizontal. All east-west wiring of the top
therefore runs in the strip, and the 159 data nets of each south-row slice
(``sn_`` 83, ``cmd_`` 10, ``res_`` 66) run north on M7 over the slice above.

.. list-table:: M7 over one north-row slice
   :header-rows: 1

   * - Item
     - Tracks
   * - M7 tracks across 127.008 um at 0.064 um
     - 1,985
   * - Taken by the 47 landing straps of 0.544 um and their spacing
     - about 490
   * - Left for signals
     - about 1,490
   * - Used by the south-row slice's buses
     - 159 (11%)

Each of these nets gets a ``BUFx6f`` repeater in the first four rows of the
row channel, just north of its pin, so that its long part runs straight
north instead of round through the column channel. The 318 repeaters are
``dont_touch``, because repair would otherwise remove them. A trial global
route of the placed top uses 4.0% of M7 and ends without overflow, and its
tightest spot is in the strip beside the record files at 119% of what
detailed routing can fill (``reports/3_place_congestion.rpt`` of the top).

Timing
------

Slice stages
~~~~~~~~~~~~

A cycle at SS leaves about 0.85 ns of logic after the 30 ps uncertainty,
the setup time and the clock to output, which is one add or compare and a
mux per stage. The slice's placed paths (``reports/3_place_paths.rpt``,
ideal clocks, ``scan_en`` free) give the stages below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic in the cycle
     - Placed slack (ps)
   * - Count loop, counter to counter
     - operand select by AND-OR, 8-bit add of the registered 4-bit
       increment
     - above +35.8 (no counter endpoint among the 20 worst)
   * - Merge, ``merge_first`` to ``merged``
     - broadcast of the first-snippet select, word mux, 17-bit add,
       saturation
     - +6.2
   * - Merge, register file to ``merged``
     - clock to output 0.218 ns derated 10% to 0.240 ns, then the same
       mux, add and saturation
     - about +180, estimate
   * - Reduction lanes, ``lane_count`` to ``bytes_level1``
     - four-input 18-bit add
     - +15.3
   * - Reduction products, ``lane_log`` to ``product_high``
     - 16 x 6 product
     - above +35.8

The register-file figure is worked from the ``merge_first`` path, where the
mux, add and saturation take 0.50 ns, and it is an estimate on the typical
view. The merge stage is the one that carries the requirement's risk of a
path from the counters to eight macros and back every cycle. After the
clock tree the register files' clock pins arrive about 70 ps before the
``merged`` flops (``reports/4_1_cts_clock.rpt``), which helps the read path
and takes the same from the write path, whose data leaves a flop and goes
straight into the files. Once the clock is propagated the products are the
worst paths. The signed slice (run r09) ends at +72.8 ps setup at SS and
+6.1 ps hold at FF in sign-off, after hold repair to 8 ps at the tree and
6 ps at global route, since hold inside a block can read a few ps worse in
the top's flat timing (an estimate through the register files).

Top stages
~~~~~~~~~~

The lookup frame gives channel c the table read in cycle 2c and the write
five cycles later. An operation reads both ways (0.240 ns derated clock to
output into ``check_entry_q``), checks tags, slot state and expiry in the
next stage, compares the set with the two writes still in flight, decides in
its fifth cycle and writes in its sixth. The divider makes one quotient bit
per cycle with a 26-bit trial subtraction and a mux, and its 12 quotient
bits fit the 15-cycle schedule. The top's placed paths
(``reports/3_place_paths.rpt``, ideal clocks) give these stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst path
     - Placed slack (ps)
   * - Channel input, 450 ps input delay
     - ``ch3_tvalid`` to ``u_ingress3.ch_tready``
     - +101.7
   * - Lookup decide, forwarding compare
     - ``u_lookup.write_set_q`` to ``u_lookup.decide_match_q``
     - +128.9
   * - Lookup read, flow-table word into the check stage
     - no endpoint among the 20 worst
     - above +140, estimate
   * - Divider step
     - no endpoint among the 20 worst
     - above +140
   * - Slice scan ports
     - ``scan_in[7]`` to ``u_slice1``
     - +100.8
   * - Ring to core, 1 ns bound
     - ``u_ring.config_hold`` to ``u_ring.core_config``
     - +379.9

The worst slack of the placed top is +100.8 ps with no negative paths
(``reports/3_place_summary.rpt``). The result capture in the export, a
four-way mux of the slices' ``res_bytes`` across the die, was 71.7 ps short
before timing repair and met after it. Hold is 7.9 ps short with ideal
clocks and is left to the repair after the clock tree.

Partition budgets
~~~~~~~~~~~~~~~~~

Every slice port meets a flop next to its pin on both sides of the
boundary, and a budget is simply the share of the cycle that the top may
use outside the slice. The slice started from 0.40 ns on every port. The first
top placement measured the time that the top uses outside each slice pin
(``reports/3_place_budgets.rpt``, SS, ideal clocks, placement parasitics),
and the budgets were set at or above the worst slice in it and in the other
placements of the top.

.. list-table::
   :header-rows: 1

   * - Group
     - Slice ports
     - Side
     - Used by the top (ps)
     - Budget (ps)
     - Left to the slice (ps)
   * - Snippet beats
     - ``sn_tvalid``, ``sn_tdata``, ``sn_tkeep``, ``sn_tlast``, ``sn_poff``
     - in
     - 554
     - 600
     - 400
   * - Snippet ready
     - ``sn_tready``
     - out
     - 668
     - 700
     - 300
   * - Commands
     - ``cmd_valid``, ``cmd_kind``, ``cmd_slot``, ``cmd_first``,
       ``cmd_close``, ``cmd_ignore``
     - in
     - 489
     - 550
     - 450
   * - Command ready
     - ``cmd_ready``
     - out
     - 584 to 735
     - 750
     - 250
   * - Result ready
     - ``res_ready``
     - in
     - 342 to 386
     - 450
     - 550
   * - Results
     - ``res_valid``, ``res_slot``, ``res_sum``, ``res_bytes``
     - out
     - 563 to 698
     - 700
     - 300

The worst slice is ``u_slice2`` for the beats and commands, since the south
row's wires are the longest. ``res_ready`` gets the smallest budget because
it enables the result register through one gate inside the slice. The
results budget has only 2 ps over the worst placement seen and is the first
to watch when the top is routed. These figures come from a placement with
ideal clocks, and the routed top has to confirm them.

Power
-----

The static IR-drop limit is 2.5% per rail. A cell in a slice sees the drop
in the top's grid down to the slice's M6 pins plus the drop inside the slice,
so the two add, and the limit is split 1.0% for the slice and 1.5% for the
top. At 0.63 V these are 6.3 mV and 9.45 mV. The macros are counted at
1.5 mW per register file (12 mW per slice), 2 mW per flow-table way and
3 mW for the export queue.

The top's grid has M1 and M2 rails and M5 (0.216 um) and M6 (0.288 um)
straps at 5.4 um in its own rows. M7 landing straps (0.544 um, a VSS and VDD
pair every 5.344 um) cross the whole die and land on the slices' M6 pin
straps with via arrays of 0.08 um cut pitch. The pitch puts a pair astride
the middle of both slice columns (x = 64.608 and 203.568 um, 26 pitches
apart), because the grid analysis draws a slice's current at the middle of
each of its M6 supply stripes. An M8 and M9 mesh of straps at the kit's
2.0 um width limit, one of each net every 7.2 um, spreads the current from
the bumps, and the top's supply pins are on M9.

The chip's bumps are taken as a checkerboard over the top, one bump of each
rail every 43.2 um in both directions, VSS 18.0 um east and 21.6 um north of
VDD, each a 16 um pad on the M9 strap of its net. The top's sign-off
configuration feeds each pad at seven points along its strap
(``scripts/bump_sources.py`` writes them). The slices draw 4 x 68.5 mW of
the top's 316 mW, about 3.5 W/mm² over their area, so the drop at the top
is mostly the slices' current. The first routed top (r05, a 1.6 um mesh at
21.6 um) read 3.97% once the slices' power was counted, and the steps from
there are in run record r08.

Flops and clock buffers are LVT, because synthesis and layout read only the
LVT sequential library and the clock tree takes LVT buffers. SLVT comes in
only through repair and may reach 35% of the cells at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - SLVT share
     - Source
   * - Slice, ``MERGE_W`` = 32
     - placement
     - 5.3%
     - r01
   * - Slice, ``MERGE_W`` = 16
     - routed
     - 5.4% (2,538 of 47,279)
     - ``reports/6_final_summary.rpt``
   * - Top
     - placement
     - 2.7% (1,129 of 42,577)
     - ``reports/3_place_summary.rpt``

Clocks and resets
-----------------

``clk`` drives both levels. Each slice has its own tree (510 LVT buffers, 6
levels, ``logs/4_1_cts.log``). The register files' clock pins are taken off
the net while the tree is built, because the builder would give them a
short tree of their own, and each file then gets a ``BUFx16f`` fed two
levels above the leaf buffer nearest its pins. That puts the files on the
register tree, close to the flops' arrival. The slice's Liberty view gives
the tree's delay at its ``clk`` pin. At SS and a 20 ps input transition it
was 107 to 145 ps in run r09's view (TT 80 to 107 ps, FF 65 to 86 ps), and
116 to 164 ps at SS in run r19's, and the top balances
its own tree to it. The top's stages read the slice's view of each corner
they time, and its hold is repaired to 16 ps at global route, because
sign-off read one scan link at FF 3.4 ps below the flow's final figure (run
record r09).

``ring_clk`` drives only the ring node and its side of the two handshakes.
The configuration and the counter snapshots cross as four-phase handshakes
through two-stage synchronizers while their data is held, and each crossing
is bounded to one core cycle.

Each domain has a reset synchronizer (asynchronous assertion, release after
two edges), and every other flop uses the synchronized reset synchronously,
so every functional flop can be a scan flop. The top has one reset
synchronizer for each clock, each slice synchronizes ``rst_n`` itself, and the ring node
passes each domain's reset to the other through a two-stage synchronizer.
The reset wires from the pins are bounded to 1 ns. The minimum reset length
and the power-up rule are in the interface specification.

Test structures
---------------

Every functional flop is a scan flop except the first stage of each
synchronizer and the reset synchronizers. Every register bank with a load
enable sits behind an integrated clock gate whose test enable is
``scan_en``, so every flop shifts. The ``shift`` mode holds ``scan_en`` at 1
by case analysis and ``func`` holds it at 0.

.. list-table:: Chains (``logs/3_2_scan_stitch.log`` of each level)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Left out
   * - Slice k, ``scan_in[4k+3:4k]``
     - ``clk``
     - 2,529 each
     - the two reset-synchronizer flops
   * - Top, ``scan_in[19:16]``
     - ``clk``
     - 2,932 each
     - the four reset-synchronizer flops and the first stages of the
       ring node's six synchronizers
   * - Top, ``scan_in[20]``
     - ``ring_clk``
     - 282
     -

The chains are cut into columns by placement and stitched after global
placement, with both ends of every chain next to the scan pins. Each flop's
SI takes the QN of the one before, and the data inverts at each flop. At
the 10 ns shift clock the longest chain loads in 29.3 us.

Late kit update
---------------

The update removes every cell with a drive below 1x (the xp-sized cells,
fill and tap cells aside) and raises wire capacitance by 12% on M1 to M7. A
build script writes the updated Liberty and extraction files from the
installed kit (integration notes, "Late kit update"). The ECO is a set of
scripted stages on each signed ``6_final`` database, slice first, whose new
views feed the top's ECO. Outlines, pins and macro placement stay as signed.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - ``eco_1_edit``
     - Fillers out, each banned instance swapped to the smallest allowed
       cell of its function or rebuilt from allowed cells, then legalized
       with every unchanged cell locked
   * - ``eco_2_repair``
     - Repair of slew, capacitance, setup (20 ps margin) and hold (6 ps at
       the slice, 16 ps at the top) on global routes, with allowed cells,
       no logic rebuilt and no standing cell moved. The top keeps 15% of
       each slew limit and 10% of each load limit in hand.
   * - ``eco_3_route``
     - Detailed routing of the nets whose pins changed, around the wires
       that still serve
   * - ``5_route``
     - The last repairs on extracted wires, only where a path misses (and
       at the top, where a net is within its slew or load margin)
   * - ``6_1_fill`` onwards
     - The signed flow's own fill, final and view stages

The swaps make most small gates larger. At the slice the cell area grows
from 7,400 to 8,326 um2 and the counter band's cell density from 41% to
46%, well under the 70% that the floorplan held it to, so every
rebuilt and swapped cell found a place within 2.9 um. The 30 ps of setup
slack kept at sign-off covered what the update took: setup slack at SS went
from +72.8 to +57.9 ps in the slice and from +116.1 to +108.5 ps at the top
(run r11).


1.1 GHz grade
-------------

The grade runs the same function, ports, outlines, pin sides and floorplans at
909 ps (1.1 GHz) at SS, with the same uncertainties and derates, and is built
from the RTL on the updated kit, so synthesis never sees a banned cell and
every extraction has the update's 12% more wire capacitance. Its
configurations are ``ffx_slice_1g1`` and ``ffx_top_1g1``. Its design files
set the define ``FFX_GRADE_1G1``, and without it the RTL gives the 1.0 GHz
netlists byte for byte. The build rules are in ``grade.mk``, the grade's
layout settings in ``flow/slice/settings_1g1.tcl`` and
``flow/top/settings_1g1.tcl`` over the released ones, and its constraints in
``constraints/*_1g1_*``, which set the period and source the released
common files.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz
     - 1.1 GHz grade
   * - ``clk`` at SS
     - 1.000 ns
     - 0.909 ns
   * - Port delays
     - the specification's
     - the same (450 and 400 ps at the channels, 500 and 550 ps at the
       export, 4.5 ns at the ring)
   * - IR-drop share, slice and top
     - 1.0% and 1.5%
     - 0.8% and 1.7%
   * - Memory power (register file, flow-table way, export queue)
     - 1.5, 2.0 and 3.0 mW
     - 1.65, 2.2 and 3.3 mW
   * - Kit
     - as installed (the ECO moves it to the update)
     - updated

The port delays do not shrink with the clock, so the export keeps 329 ps
from its flops to the east pins and 379 ps from ``ex_tready`` to its flop,
after uncertainty. Scan shift stays at 10 ns.

Reduction and merge
~~~~~~~~~~~~~~~~~~~

At 1.0 GHz the reduction's products and first adder level closed with about
65 ps, so they would have missed 909 ps by about 26 ps with their cells
already half SLVT. The grade puts a stage between them. Each lane's two
half products are joined into one 28-bit lane term, and the first level
then adds two lane terms instead of four half products. The largest lane
term is 65535 x 4084, which fits. Every token rides the stage, idle closes
included, so the sweep's ride and wait rules are unchanged and each result
leaves one cycle later in the same order. The merge's deadline of S + 7
cycles is untouched, because the stage is after the histogram write.

The merge keeps its single cycle from the register file's read through the
add to ``merged``. Its budget in the final grade slice (SS, sign-off's
extraction with via resistance, run r14) is below.

.. list-table::
   :header-rows: 1

   * - Part of the merge path
     - ps
   * - Register file clock to read data, typical view derated 10%
     - 240
   * - Half select (AO32)
     - 64
   * - 16-bit add, a ripple of seven FA cells
     - 233
   * - Saturation and the first-snippet mux
     - 211
   * - Setup and uncertainty
     - 53
   * - Capture clock later than the register file's
     - -106
   * - Slack
     - +77

The add and the saturation take 444 ps of a 909 ps cycle, so a registered
read was not needed. Had it been, the read-add-write hazard would still be
clear, since a sweep reads and writes all 16 words of a slot and the next
sweep of the same slot reads a word at the earliest 16 cycles after this one
wrote it.

First placement
~~~~~~~~~~~~~~~

The first synthesis at 909 ps gave 39,646 slice cells (10,617 registers,
533 more than at 1.0 GHz for the new stage) and 30,760 top cells. The first
placements (run r14, SS, ideal clocks, ``scan_en`` at 0) were within 5% of
the period at both levels before the full pass.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Worst path
     - Placed slack (ps)
   * - Slice, merge
     - ``u_sweep.merge_group`` to ``u_sweep.merged``
     - -1.5
   * - Slice, products
     - ``u_reduce.lane_log`` to ``product_low``
     - +12.9
   * - Slice, third adder level
     - ``u_reduce.sum_level2`` to ``sum_level3``
     - +14.6
   * - Slice, new lane-term stage
     - ``u_reduce.product_low`` to ``lane_term``
     - +16.2
   * - Slice, second adder level
     - ``u_reduce.sum_level1`` to ``sum_level2``
     - +26.1
   * - Top, worst
     - ``u_ring.config_hold`` paths and the channel inputs
     - +24.8

After the clock tree the merge gains about 100 ps from the register files'
early clock, and the products are the slice's worst paths.

Scan ports
~~~~~~~~~~

The scan ports are on the south edge, and the chains end at the slices'
north pins or in the strip, so at 909 ps the wire with the specification's
400 ps outside does not fit a cycle. At the first top placement the slices'
scan inputs used 678 to 702 ps outside the slice, and the placer pulled the
last flop of a top chain, with its clock gate, from the strip to the south
edge, which delayed that channel entry's clock and cost 24 ps of setup at
its inputs. Every chain therefore has a flop beside its port at each end.

.. list-table::
   :header-rows: 1

   * - Chains
     - Way in
     - Way out
   * - Slices' (0 to 15)
     - ``slice_scan_in``, a plain flop of the top's RTL under the grade's
       define
     - a pipeline scan flop of the scan stitch
   * - Top's own (16 to 19)
     - a pipeline scan flop of the scan stitch
     - a pipeline scan flop of the scan stitch

The way into a slice is a flop of the RTL because sign-off compares every
input of a hardened block with the RTL in functional mode, and a flop that
only the layout had would make the slices' ``scan_in`` pins differ (run
r14). It stays plain, outside every chain, and passes the chain in both
modes. The stitch's flops are scan flops whose D and SI both take the
chain. The stitch seeds each of them in the column channel above its port,
halfway up to the chain's end, and the timing-driven placer moves it from
there. Each chain is two flops longer. A slice's chain gains one inversion,
and a top chain none.

Partition budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's budgets come from the grade's top placements
(``reports/3_place_budgets.rpt``), as the worst slice plus 50 ps, rounded up
to 50 ps. A group moved by up to 60 ps from one placement to the next, as
the slice's views and the top's scan stitch changed, and a margin of 20 ps
was overrun twice. The scan inputs are taken from the placements with a
flop on their way in. One placement is left out: its flow constraints still
bounded ``scan_en``'s paths into the ring domain by a core cycle, which put
59 ns of negative slack into the repair and pulled the results paths of
``u_slice3`` to 679 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Side
     - Used by the top (ps)
     - Budget (ps)
     - Left to the slice (ps)
   * - Snippet beats
     - in
     - 423 to 489
     - 550
     - 329
   * - Snippet ready
     - out
     - 523 to 608
     - 700
     - 179
   * - Commands
     - in
     - 428 to 498
     - 550
     - 329
   * - Command ready
     - out
     - 566 to 615
     - 700
     - 179
   * - Result ready
     - in
     - 393 to 439
     - 500
     - 379
   * - Results
     - out
     - 517 to 556
     - 650
     - 229
   * - Scan in
     - in
     - 382 to 446
     - 500
     - 379
   * - Scan out
     - out
     - 252 to 365
     - 450
     - 429

Every port meets a flop next to its pin inside the slice, so the 179 ps left
at the ready outputs covers a clock to output and a short wire. The ready
and valid outputs also pass the gate that the slice's reset holds low, and
their worst path starts at the reset synchronizer instead.

Power and size
~~~~~~~~~~~~~~

The IR-drop limit is split 0.8% in the slice and 1.7% in the top, since the
0.57% and 1.35% measured at 1.0 GHz scale to about 0.63% and 1.49% with the
clock. The grade measures 0.62% in the slice and 1.49% in the top at
sign-off (run r14), and 77.5 mW in a slice and 357.0 mW in the top with its
four slices on the workload at TT.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - SLVT
     - Final utilization
   * - ``ffx_slice_1g1``
     - 39,527
     - 49,242
     - 7.8%
     - 56.2% of the released outline
   * - ``ffx_top_1g1``
     - 30,889
     - 48,731
     - 3.2%
     - the released outline

Across all levels the grade has 188,966 synthesized cells, against 189,965
in the released build, since the updated kit's cells are larger but fewer.
The final flow slack was +53.9 ps in the slice and +45.2 ps in the top at
SS, and sign-off read +63.2 and +45.2 ps.

Record timestamp ECO
--------------------

Revision 2 (interface specification, "Revisions") adds T, the time of each
record's last counted packet, to beat 0 bits 215:176 and changes the ID to
0x46465802. It is a functional ECO on the signed, routed top of the kit
update's build (``ffx_top_eco``), so the slices, their views and every old
cell and wire stay unless the change or its repair needs them. The RTL,
testbench and model of revision 2 are the patches in ``eco/``. The plan of
the logic is simple: the slot state already holds each slot's last arrival
time in 40 flops, and already reads the closing slot's hash, count and
reason into a register every cycle on ``info_slot``, so the arrival time
joins that read as ``info_time``, and the export writes it into beat 0. The
read and its register sit inside the slot state, and only the 40 registered
bits travel east to the export. A mux placed beside the export would have
pulled all 2,560 arrival bits across the strip.

The change's cells
~~~~~~~~~~~~~~~~~~

The ECO's logic is hand-written at the netlist's boundary in
``flow/eco2/logic`` and synthesized on the updated kit, so no banned cell
can appear. The flops there have only QN, so each block takes the inverted
outputs, and the edit stage connects its ports to the routed design's nets
by name. Equivalence at sign-off compares the result with the synthesis of
the patched RTL.

.. list-table::
   :header-rows: 1

   * - Block
     - Cells
     - Where
   * - The 64-way read, one copy of 53 cells for each of the 40 bits, each
       with its own decode of the slot
     - 2,120
     - At that bit's arrival flops
   * - ``info_time``, 40 scan flops (SDFHx1)
     - 40
     - Beside its bit's read
   * - Clock buffers (BUFx6f), one for each group of 10 flops
     - 4
     - Beside the leaf driver that feeds it
   * - Beat 0 bits 215:176: beat 1's data, or T while ``write_beat1`` is low
     - 81
     - Within 10 um of the export queue's data pins
   * - The ID read: ring output bits 1:0 on a read of 0x0F24
     - 11
     - Within 10 um of the ring's output flops

The first attempt used one read of all 40 bits with a shared decode, 1,281
cells, and placed each cell at the mean of the pins it joins. The decode's
nets then drew the whole read to the middle of the slot state, and the
global routes overflowed by 1,168 tracks, up to 171% near (69.5, 351.1) um,
with 77,932 violations left after detailed routing (run r17). The arrival
flops stand in one cluster for each bit, about 17 x 15 um, which the
released hit read already uses. So the read is one copy for each bit, each
copy starts at the centre of its bit's 64 arrival flops, and nets with more
than 16 pulling pins (the slot select that all copies share) pull nothing.

The ECO's stages
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - ``eco2_1_edit``
     - Fillers out. The blocks' cells and the flops are added, the queue's
       data pins 215:176 and the ring's output flops 1:0 are moved to the
       new nets, and every new cell is placed by query as above and
       legalized with every old cell locked. Each group of 10 flops gets a
       clock buffer on the nearest leaf of the core clock's ungated tree
       whose slew at SS on the signed wires is at most 40 ps, and each new
       flop goes into the nearest of the top's core chains 16 to 19, ahead of
       that chain's nearest flop.
   * - ``eco2_2_repair``
     - Repair of slew, capacitance, setup (20 ps margin) and hold (16 ps)
       on the global routes, as the kit update's ECO does, but only the
       change's cells may be sized and only nets that touch them buffered.
       Every change is logged by class.
   * - ``eco2_3_route``
     - Detailed routing of the nets whose pins changed
   * - ``5_route``
     - The last repairs on extracted wires, with every change logged
   * - ``6_1_fill`` onwards
     - The top's own fill and final stages

The global routes' estimate reads the signed paths up to 30 ps worse than
the extraction that signed them (``scan_en`` into the ring's flops, for
one), and an unrestricted repair there resized some 2,800 old cells after
them. On extracted wires the top keeps its margin, and that repair had
nothing to do. Each global route session ends with a congestion report.
The edit's routes have no overflow, and the repair's buffers leave 5 gcell
edges one track over the router's adjusted capacity, each with free
tracks; the stages allow 8 such tracks, and detailed routing left no
violation.

Size, region and timing
~~~~~~~~~~~~~~~~~~~~~~~

The ECO's budget holds 3,000 added cells, 100 removed, 500 resized and 500
moved, and 6,000 nets routed again, a tenth of the top's 59,000.
``scripts/check_eco2.py`` measures them against the signed kit update's top
(run r17):

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Revision 2
   * - Cells added
     - 3,000
     - 2,405 (2,230 of the change, 4 clock buffers and 171 of its repair)
   * - Cells removed, resized
     - 100, 500
     - 0, 0
   * - Cells moved
     - 500
     - 65, each by a repair step that the stages log
   * - Nets routed again
     - 6,000
     - 3,209, and 2,405 new nets

The change stands in the slot state's region: the middle 80% of the arrival
flops' spread, x 31.9 to 87.5 um and y 339.7 to 368.3 um, and its read
copies at their bits' clusters. The paths of the change at SS on the flow's
extraction after the routed repair:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - ``u_export.slot`` through its buffer tree and a copy's decode and
       read into ``info_time``
     - +126.7 ps
     - +36.5 ps
   * - An arrival flop through a read into ``info_time``
     - +551.4 ps
     - 
   * - ``info_time`` east to the queue's data pins (one buffer on about
       150 um)
     - +383.2 ps
     - 
   * - The queue's data pins 215:176, any start (``write_beat1``'s select
       net is the worst)
     - +76.1 ps
     - +24.9 ps
   * - The ID read into the ring's output flops (10 ns)
     - +4,592.6 ps
     - +40.0 ps

The four new clock nets read 37.5 to 52.7 ps of slew at SS on extracted
wires, and the leaves that feed them 28.3 to 36.8 ps, under the kit's
60 ps. A first try placed each buffer at its group of flops, which stretched
its leaf's wire and doubled the leaf's slew (37.6 to 83.1 ps), and a
second, with groups of 20 flops and only the slot state's own leaves, left
94 to 110 ps on the new nets. The top's flow slack after the ECO is +37.2 ps
at SS and +10.6 ps of hold at FF, against +41.4 and +11.3 ps before it.

The layout stages time on the router's extraction, which leaves out the
vias' resistance: with the cut layers' resistance set in the technology, its
SPEF of the signed top was byte for byte the same, and its LEF resistance
option took the metals' resistance from the technology rather than the
extraction rules. Summed over the signed top's 57,000 nets, that extraction
gives 17.18 MΩ against 17.46 MΩ in the hand-off SPEF with the vias (1.8%
less). On the hand-off SPEF, which equals the sign-off command's extraction,
the top's worst setup path reads 7.4 ps less than in the flow (+29.8 ps),
the change's paths 13 to 29 ps more, and hold at most 2 ps less (run r17).
