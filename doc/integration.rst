Flow-feature extractor: integration notes
=========================================

The flow-feature extractor ``ffx_top`` is one hard block on ASAP7. It
contains four placements of the hardened histogram slice ``ffx_slice``, the
flow table, the packet records, the export queue and the register-ring node,
and it runs on ``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz). Its ports and
registers are specified in the interface specification, and the sizes and
margins quoted here are derived in the plan.

Hand-off views
--------------

Each level is handed over as one set of views in the frozen build and one
after the late kit update, written from the level's final database, and the
top once more in revision 2 (``ffx_top_eco2``, "Record timestamp ECO
(revision 2)" below).
``make views`` builds every set under ``build/views/``, one folder for
each: ``ffx_slice``, ``ffx_top``, ``ffx_slice_eco`` and ``ffx_top_eco``, the
grade's ``ffx_slice_1g1`` and ``ffx_top_1g1``, and ``ffx_top_eco2``. The
views are built, never committed, and every file in a folder is named after
its design (``ffx_slice`` or ``ffx_top``). After the kit update only the
``_eco`` sets are current, and revision 2's top takes the ``ffx_slice_eco``
slice.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner or mode
     - Written by
   * - GDS
     - ``DESIGN.gds``
     - none
     - the GDS merge of the final DEF with the cells' layouts (``final-slice``,
       ``final-top``, ``eco-slice``, ``eco-top``), copied by ``make views``
   * - LEF abstract
     - ``DESIGN.lef``
     - none
     - the slice's is the one that its top is built with (``views-slice``,
       ``views-slice-eco``), the top's is written by ``make views``
   * - Liberty
     - ``DESIGN_SS.lib``, ``DESIGN_TT.lib``, ``DESIGN_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - one session for each corner, from the signed SDC without its
       ``set_driving_cell`` lines, on extracted parasitics (the slice's by
       ``views-slice`` and ``views-slice-eco``, the top's by ``make views``)
   * - Netlist
     - ``DESIGN.v``
     - none
     - the final stage, without tap and fill cells
   * - SPEF
     - ``DESIGN_SS.spef``, ``DESIGN_TT.spef``, ``DESIGN_FF.spef``
     - one for each corner
     - ``make views``, from the final DEF
   * - SDC
     - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - func (1 ns) and shift (10 ns)
     - ``make views``, from each mode's constraints on the final database,
       with the clocks propagated

Notes on the views:

* The GDS holds empty cells for the register files and SRAMs, since the kit
  has no layout for them. The slice's abstract is 127.008 x 152.010 um and
  closes M1 to M6 over the outline, so the top routes over a slice on M7
  only. The top's abstract is 268.164 x 429.030 um and closes M1 to M9,
  except M1 to M4 over the keep-out, with its supply pins on the M9 straps.
* The Liberty views include each level's clock tree as clock-tree arcs,
  and the top's include the slices' views. ``rst_n`` and ``ring_rst_n``
  carry recovery arcs, because each reaches only the asynchronous clears of
  reset synchronizers. Every figure through a register file or SRAM rests on
  its typical-only view and is an estimate.
* The kit's extraction rules hold one process corner, so the three SPEF
  files of a set carry the same parasitics. Their vias take the resistance
  of the kit's layer RC, as the sign-off command's extraction does. The
  flow's own extraction, which its timing repair and the Liberty views use,
  leaves the vias' resistance out, by about 2% of a signal net's resistance.
* The SDC files are written out in full, so they need neither the
  constraints' common files nor the sign-off installation's SDC helper that
  ``constraints/`` sources. The constraints by mode stay in ``constraints/``
  (``ffx_slice_func.sdc``, ``ffx_slice_shift.sdc``, ``ffx_top_func.sdc``,
  ``ffx_top_shift.sdc``).
* At the top, the slices are macros, so a flat analysis reads the slice's
  netlist and SPEF under each instance (``u_slice0`` to ``u_slice3``).
  Such an analysis finds 74 drivers without parasitics, in both builds, and
  none of them has a wire to extract, since each drives a net with no load.
  Fifty-eight are outputs of full adders (``FAx1``) that nothing reads: the
  inverted carry ``CON`` of 2 adders at the top and 13 in each slice, and the
  sum ``SN`` of one more adder in each slice. The other 16 are read-data
  bits 56 to 63 of the two flow table SRAMs (``u_lookup.u_way0.u_macro``
  and ``u_way1``), whose words hold 56 bits with the top byte written as
  zero and never read.

``make check-views`` reads every set back. It checks that each file is
there and not empty, that the GDS has the design as its one top cell at the
abstract's size, that the abstract and each corner's Liberty read in the
timer with the same signal pins, and that the netlist links against the
kit's cells, the memories and (at the top) the slice's views, with each
corner's SPEF and each mode's SDC read without a warning.
``make check-views-broken`` shows it failing on a slice set whose TT Liberty
is cut short and on one without its shift SDC.

The ECO's scripts are in ``flow/eco/`` with the kit update's scripts in
``scripts/`` (see "Late kit update" below).

Slice boundary
--------------

Every signal pin of the slice is on its north edge, on M5, 0.024 x 0.24 um,
every 0.48 um from x = 22.956 to 104.076 um in the order below. Every
port meets a flop next to its pin, except that ``res_ready`` enables the
result register through one gate, and ``sn_tready``, ``cmd_ready`` and
``res_valid`` each leave their flop through one gate that the slice's
synchronized reset holds low.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Ports
     - Pins
   * - Snippet beats
     - ``sn_tvalid``, ``sn_tready``, ``sn_tlast``, ``sn_tkeep[7:0]``,
       ``sn_poff[7:0]``, ``sn_tdata[63:0]``
     - 83
   * - Clock, reset and scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 11
   * - Commands
     - ``cmd_valid``, ``cmd_ready``, ``cmd_kind``, ``cmd_first``,
       ``cmd_close``, ``cmd_ignore``, ``cmd_slot[3:0]``
     - 10
   * - Results
     - ``res_valid``, ``res_ready``, ``res_slot[3:0]``, ``res_bytes[23:0]``,
       ``res_sum[35:0]``
     - 66

The supply pins are the slice's M6 straps, 28 of each net, 0.288 um wide and
running the core width (x = 1.08 to 125.928 um). VSS straps start at y =
1.449 um and VDD straps at 1.833 um, each net every 5.4 um. The top lands on
them from M7 with via arrays of 0.08 um cut pitch, and it routes over the
slice on M7 only.

Top boundary
------------

The pins follow the data flow. The channels enter on the west edge of the
north strip (``ch0_`` northmost, ``clk`` and ``rst_n`` below ``ch3_``), the
export leaves on the east edge below the keep-out, and the ring and scan
ports are on the south edge inside the span of the channel between the
slice columns. The counts, layers and spans are listed in the plan
("Pins"). The top's supply pins are on M9.

The top uses M1 to M7 for signals and M8 and M9 for its supply mesh. The
30 x 30 um keep-out at the north-east corner (x 238.164 to 268.164 um,
y 399.030 to 429.030 um) holds no cells, rows or rails, and M1 to M4 are
blocked there. The top's abstract leaves M1 to M4 open over the keep-out,
so the process and thermal monitor placed in it can be wired on those
layers from beyond the block's north or east edge. M5 to M9 stay closed
over the whole die, since the top's M5 to M9 straps pass over the keep-out.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty
     - Drives
   * - ``clk``
     - 1.000 ns, 10 ns in shift
     - 30 ps setup, 8 ps hold
     - the top's core logic and the four slices
   * - ``ring_clk``
     - 10.000 ns, asynchronous to ``clk``
     - 30 ps setup, 8 ps hold
     - the ring node and chain 20

The slice's tree delay from its ``clk`` pin is in its Liberty views as
clock-tree arcs (116 to 164 ps at SS with a 20 ps input transition). The
top's tree must reach each slice's ``clk`` pin that much ahead of its own
flops. Paths between the clocks are bounded to 1 ns and cross through
synchronizers.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins,
and each domain has its reset synchronizer (the slices synchronize
``rst_n`` themselves). Each must be held for at least 40 ns with both clocks
running, and both must be asserted together at power-up. After ``rst_n``
rises the channels stay not ready until the flow table is initialized,
256 cycles later.

Scan
----

There are 21 chains. ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` are
slice k's four chains, bits 19 to 16 the top's core chains and bit 20 its
ring chain. For shift, ``scan_en`` is held at 1 and both clocks run at
10 ns. ``scan_en`` is 0 in functional mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 15 (four per slice)
     - ``clk``
     - 2,529 each
   * - 16 to 19
     - ``clk``
     - 2,932
   * - 20
     - ``ring_clk``
     - 282

The ECO keeps the chains, so the counts are the same after the kit
update. Each flop's scan input takes the inverted output of the one before,
so the data inverts at every flop. The order follows the placement and is in each
level's final netlist. The first stages of the synchronizers and the reset
synchronizers are not in any chain.

Budgets
-------

Every slice port meets a flop next to its pin on both sides of the
boundary. The partition budget of a port group is the time that the top may
use outside the slice in each cycle, and the slice's sign-off times its own
side against the rest of the cycle. Both levels count their budgets from the
mean clock arrival at their own registers. The slice's budgets name no mode,
so each one holds in ``func`` (1 ns) and in ``shift`` (10 ns) alike, which
leaves the slice over 9 ns in shift.

The budgets were set from the first placement of the top (run record r03),
which measured the time used outside each slice pin at SS with ideal clocks
and placement parasitics. The figures moved by up to 150 ps between its
trial runs, and each budget was set at or above the worst slice over all of
them. The top's ``reports/3_place_budgets.rpt`` holds the last trial run.
The scan pins were not measured there and keep the starting 0.40 ns.

.. list-table:: Slice port budgets and where they came from (ps)
   :header-rows: 1

   * - Group
     - Slice ports
     - Side
     - Budget in func, 1 ns
     - Budget in shift, 10 ns
     - r03, last run, worst slice
     - r03, worst over its runs
     - Added over the worst
   * - Beats in
     - ``sn_tvalid``, ``sn_tdata``, ``sn_tkeep``, ``sn_tlast``, ``sn_poff``
     - in
     - 600
     - 600
     - 554.4 (``u_slice2``)
     - 554
     - 46
   * - Beats ready
     - ``sn_tready``
     - out
     - 700
     - 700
     - 668.2 (``u_slice2``)
     - 668
     - 32
   * - Commands in
     - ``cmd_valid``, ``cmd_kind``, ``cmd_slot``, ``cmd_first``,
       ``cmd_close``, ``cmd_ignore``
     - in
     - 550
     - 550
     - 488.7 (``u_slice2``)
     - 489
     - 61
   * - Command ready
     - ``cmd_ready``
     - out
     - 750
     - 750
     - 584.2 (``u_slice0``)
     - 735
     - 15
   * - Result ready
     - ``res_ready``
     - in
     - 450
     - 450
     - 342.2 (``u_slice2``)
     - 386
     - 64
   * - Results out
     - ``res_valid``, ``res_slot``, ``res_sum``, ``res_bytes``
     - out
     - 700
     - 700
     - 563.0 (``u_slice2``)
     - 698
     - 2
   * - Scan in
     - ``scan_en``, ``scan_in``
     - in
     - 400
     - 400
     - not measured
     - not measured
     - starting value
   * - Scan out
     - ``scan_out``
     - out
     - 400
     - 400
     - not measured
     - not measured
     - starting value

Flat timing (``make flat-timing``) measures the same quantity on the
final top, in func mode at each corner, and reports it per copy in the
section "Slice port budgets" of its reports. For an input it is the latest
arrival at the slice pin. For an output it is the cycle less the setup
uncertainty less the required time at the pin. Both are counted from the
copy's mean clock arrival at its own flops, midway between early and late,
which is where the slice's SDC counts its budgets from. The uncertainty
comes off an output because the slice's SDC counts it on its own side as
well. The measure only informs, since each level's sign-off holds its own
side, but the check fails if a group has no pins or no timed path.

The figures below are from flat timing on the hand-off SPEF, func at SS,
for the frozen build and for the kit update's ECO as rebuilt from the RTL in
run r19. The copies' references are 381.6 to 384.7 ps in the frozen build
and 397.4 to 399.8 ps after the ECO. ``scan_en`` is held at 0 in func and
has no timed path, so the scan-in figures rest on ``scan_in`` alone.

.. list-table:: Time used outside the slice in the final top, func at SS (ps)
   :header-rows: 1

   * - Group
     - Budget
     - Frozen, worst copy
     - Frozen, used
     - Frozen, left
     - ECO, worst copy
     - ECO, used
     - ECO, left
   * - Beats in
     - 600
     - ``u_slice2``
     - 448.6
     - 151.4
     - ``u_slice2``
     - 468.1
     - 131.9
   * - Beats ready
     - 700
     - ``u_slice3``
     - 572.9
     - 127.1
     - ``u_slice2``
     - 553.2
     - 146.8
   * - Commands in
     - 550
     - ``u_slice2``
     - 431.9
     - 118.1
     - ``u_slice2``
     - 467.2
     - 82.8
   * - Command ready
     - 750
     - ``u_slice3``
     - 634.4
     - 115.6
     - ``u_slice2``
     - 648.2
     - 101.8
   * - Result ready
     - 450
     - ``u_slice2``
     - 317.2
     - 132.8
     - ``u_slice3``
     - 342.7
     - 107.3
   * - Results out
     - 700
     - ``u_slice2``
     - 539.3
     - 160.7
     - ``u_slice2``
     - 551.5
     - 148.5
   * - Scan in
     - 400
     - ``u_slice0``
     - 585.5
     - -185.5
     - ``u_slice0``
     - 598.7
     - -198.7
   * - Scan out
     - 400
     - ``u_slice3``
     - 718.8
     - -318.8
     - ``u_slice3``
     - 737.0
     - -337.0

Every functional group stays within its budget, with at least 115.6 ps
left in the frozen build and 82.8 ps after the ECO. The tightest after the
ECO are the commands (82.8 ps) and ``cmd_ready`` (101.8 ps). At FF every
functional group keeps 250 ps or more in both builds.

The scan groups use more than their 0.40 ns in func. Each slice's chains
start and end at the top's scan ports (``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]`` for slice k), so the top's own 400 ps at those ports
and the wire across the top to the slice pin both fall outside the slice.
Flat timing still meets these paths in func, with 75.51 ps at the worst
scan output at SS (46.85 ps after the ECO). The paths carry data only in
shift, where their slack through the slices' scan pins is over 9.0 ns in
both builds.

The top's own port budgets are the specification's figures (plan,
"Targets"), and its SDC counts them from the mean clock arrival at the top's
own registers. The slack below is from the same flat timing runs, func at
SS.

.. list-table:: Top port budgets and flat-timing slack, func at SS (ps)
   :header-rows: 1

   * - Port group
     - Ports
     - Specification
     - SDC
     - Frozen, setup
     - Frozen, hold
     - ECO, setup
     - ECO, hold
   * - Channel inputs
     - ``ch*_tvalid``, ``ch*_tdata``, ``ch*_tkeep``, ``ch*_tlast``,
       ``ch*_tuser``
     - input delay 450
     - 450
     - 108.46
     - 32.99
     - 123.26
     - 34.52
   * - Channel ready
     - ``ch*_tready``
     - output delay 400
     - 400
     - 207.92
     - 129.01
     - 212.67
     - 115.11
   * - Export ready
     - ``ex_tready``
     - input delay 500
     - 500
     - 121.86
     - 83.66
     - 113.73
     - 84.38
   * - Export
     - ``ex_tvalid``, ``ex_tdata``, ``ex_tlast``
     - output delay 550
     - 550
     - 148.53
     - 59.04
     - 130.32
     - 60.28
   * - Ring in
     - ``ring_in_*``
     - 4.5 ns on ``ring_clk``
     - 4500
     - 4481.66
     - 66.53
     - 4518.41
     - 66.28
   * - Ring out
     - ``ring_out_*``
     - 4.5 ns on ``ring_clk``
     - 4500
     - 5190.63
     - 69.71
     - 5192.98
     - 63.70
   * - Scan in
     - ``scan_en``, ``scan_in``
     - none
     - 400, and 4500 on ``scan_in[20]``
     - 161.81
     - 68.41
     - 144.35
     - 68.14
   * - Scan out
     - ``scan_out``
     - none
     - 400, and 4500 on ``scan_out[20]``
     - 75.51
     - 52.74
     - 46.85
     - 54.07

The static IR-drop limit of 2.5% per rail is shared out as 1.0% inside the
slice, measured from its M6 pins, and 1.5% in the top, from the bumps to the
slice pins.

The top's IR figure assumes the chip's bumps over the block in six columns
46.32 um apart, at x = 18.3 um and every 46.32 um from there, so that two
columns lie over the middles of the slice columns (x = 64.608 and
203.568 um). In each column the rails alternate every 21.6 um (VDD rows from
y = 9.3 um, VSS rows from y = 30.9 um), so each rail has a bump every 43.2 um
along the column, and each bump is a 16 um pad on the M9 strap of its net.
The top's M9 straps are 2.0 um wide, VDD centred at x = 9.48 + 7.2 k um and
VSS at 5.88 + 7.2 k um. A bump array that lands elsewhere over the block
needs the IR check run again with its own feed points.

Late kit update
---------------

The late kit update bans every cell below 1x drive and raises wire
capacitance by 12% on M1 to M7. It is applied as an ECO on the signed
database of each level, slice first. Outlines, pins and macro placement stay
as signed, so the LEF abstract keeps its geometry and the top's floorplan
stays valid, while the Liberty, netlist, SPEF, SDC and GDS views are
delivered again, in ``build/views/ffx_slice_eco`` and
``build/views/ffx_top_eco``. The ECO's scripts are ``flow/eco/`` (its
stages), ``scripts/kit_update.py``, ``scripts/eco_cell_map.py`` with
``flow/eco/rebuild_table.txt``, ``scripts/eco_netlist.py`` and
``scripts/eco_config.py``, which writes the ECO's sign-off configurations.

``scripts/kit_update.py`` writes the updated kit under ``build/kit`` from the
installed platform at build time, and no file of the kit is committed. Its
rule for "below 1x drive" is a drive suffix below x1 (xp2, xp25, xp33, xp5,
xp67 and xp75) on a cell that has an output pin. Fill and tap cells have no
output, so they stay. The rule removes the same 61 of 202 cells in each of
LVT, RVT and SLVT, at SS, TT and FF:

  A2O1A1Ixp33, A2O1A1O1Ixp25, AOI211xp5, AOI21xp33, AOI21xp5, AOI221xp5,
  AOI222xp33, AOI22xp33, AOI22xp5, AOI311xp33, AOI31xp33, AOI31xp67,
  AOI321xp33, AOI322xp5, AOI32xp33, AOI331xp33, AOI332xp33, AOI333xp33,
  AOI33xp33, HAxp5, HB1xp67, HB2xp67, HB3xp67, HB4xp67, INVxp33, INVxp67,
  MAJIxp5, NAND2xp33, NAND2xp5, NAND2xp67, NAND3xp33, NAND4xp25, NAND4xp75,
  NAND5xp2, NOR2xp33, NOR2xp67, NOR3xp33, NOR4xp25, NOR4xp75, NOR5xp2,
  O2A1O1Ixp33, O2A1O1Ixp5, OAI211xp5, OAI21xp33, OAI21xp5, OAI221xp5,
  OAI222xp33, OAI22xp33, OAI22xp5, OAI311xp33, OAI31xp33, OAI31xp67,
  OAI321xp33, OAI322xp33, OAI32xp33, OAI331xp33, OAI332xp33, OAI333xp33,
  OAI33xp33, XNOR2xp5 and XOR2xp5.

The wire capacitance rises in the flow's layer RC (``setRC.tcl``, the
per-layer values and the default signal and clock wires) and in both
capacitance columns of every table of M1 to M7 in the extraction rules, which
the sign-off command's ECO configurations take as their corners' rules.

Each banned instance becomes the allowed cell with the same pins and output
functions and the least area, in its own flavour. Twenty-five cells have such
a cell: the x1 size of AOI211, AOI21, AOI221, AOI22, INV, NAND2, NAND3,
NOR2, NOR3, OAI21 and OAI22, XNOR2x2 and XOR2x2 (smaller than their x1), and
BUFx2 for the four hold buffers. The other 36 cells, 31 functions, are
rebuilt from two or three allowed cells as the table in
``flow/eco/rebuild_table.txt`` gives (for example HAxp5 as NAND2x1 and
XNOR2x2, MAJIxp5 as MAJx2 and INVx1, AOI322xp5 as AO32x1 and AOI21x1).
``scripts/eco_cell_map.py`` compares every rebuild with its banned cell on
all input values before the ECO runs.

1.1 GHz grade
-------------

The grade (``ffx_slice_1g1`` and ``ffx_top_1g1``) runs ``clk`` at 0.909 ns
with the same ports, pin sides, outlines, macro places, external delays,
uncertainties and derates as release 1.0, on the updated kit. It is a
build of its own from the RTL with the define ``FFX_GRADE_1G1``, not an
ECO, and the interface specification ("1.1 GHz grade") lists what it
changes: one more cycle to every slice result and export record, and two
more flops on every core chain between its ports.

``make views`` writes its two sets to ``build/views/ffx_slice_1g1`` and
``build/views/ffx_top_1g1`` (``make views-1g1`` for those alone), with the
same files as the others. The SDC files are the grade's, func at 0.909 ns
and shift at 10 ns. The Liberty views of both levels are timed on the open
tool's extraction with the vias' resistance, as the hand-off SPEF is, so
the grade's top was built and signed on slice views that time what
sign-off times.

The grade's chains, from the final netlists (run r19):

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
     - Data
   * - 0 to 15 (four per slice)
     - 2,664, 2,664, 2,664 and 2,665: the slice's 2,662 or 2,663 and two
       of the top
     - the fourth of each slice passes true, the others invert
   * - 16 to 19
     - 2,934: the top's 2,932 and two pipeline flops
     - true
   * - 20
     - 282
     - true

The slice's budgets in the grade are below. Each is the worst slice at the
grade's top placements plus 50 ps, rounded up to 50 ps (plan, "Partition
budgets of the grade"), and flat timing on the final grade top (func, SS,
hand-off SPEF, run r19) measured what the top uses.

.. list-table:: The grade's slice port budgets and flat timing at the final top (ps)
   :header-rows: 1

   * - Group
     - Side
     - Budget
     - Used, worst copy
     - Margin
   * - Beats in
     - in
     - 550
     - 388.1 (``u_slice2``)
     - 161.9
   * - Beats ready
     - out
     - 700
     - 456.8 (``u_slice2``)
     - 243.2
   * - Commands in
     - in
     - 550
     - 449.5 (``u_slice2``)
     - 100.5
   * - Command ready
     - out
     - 700
     - 537.0 (``u_slice3``)
     - 163.0
   * - Result ready
     - in
     - 500
     - 389.4 (``u_slice2``)
     - 110.6
   * - Results out
     - out
     - 650
     - 525.8 (``u_slice2``)
     - 124.2
   * - Scan in
     - in
     - 500
     - 442.9 (``u_slice0``)
     - 57.1
   * - Scan out
     - out
     - 450
     - 288.5 (``u_slice1``)
     - 161.5

Unlike release 1.0, every group is within its budget in the final top, the
scan pins included. The top's own port delays are the specification's, and
the export keeps 329 ps from its flops to the east pins and 379 ps from
``ex_tready`` to its flop. Flat timing finds 64 drivers without
parasitics, all on nets without loads and so with no wire. They are 48 full
adders' unused ``CON`` (40 at the top and 2 in each slice) and the same 16
SRAM read-data bits as in release 1.0.

Record timestamp ECO (revision 2)
---------------------------------

Revision 2 of the interface specification adds T, the time of each record's
last counted packet, to beat 0 bits 215:176, and the ID register reads
0x46465802 in place of 0x46465801, so that software can tell the two record
layouts apart. Nothing else changes at the ports, in the registers or in
the latencies. It is a functional ECO on the signed top of the kit update's
build, ``ffx_top_eco``, with the configuration ``ffx_top_eco2`` and its views
in ``build/views/ffx_top_eco2``. The slices are the kit update's
``ffx_slice_eco``, unchanged, with their views and sign-off report.

The top's outline, pins, pin order, the five memories and the four slices
stay as signed, so its abstract keeps its geometry and a floorplan built on
``ffx_top_eco`` stays valid. Its Liberty, netlist, SPEF, SDC and GDS views
are delivered again. Scan keeps its ports. The 40 new flops join the top's
core chains near them (chain 20, on ``ring_clk``, takes none). In run r19
they all went into chains 16 and 17, which grow to 2,949 and 2,955 flops,
while chains 18 and 19 keep 2,932. A test program must take the lengths
from the final netlist, as ``tests/scan`` does, because they can move with
any rebuild.

The released RTL, testbench and model are unchanged. Revision 2's RTL,
testbench and model are the patches in ``eco/``, which make applies to a copy
under ``build/eco2/src``. The ECO's stages are ``flow/eco2/``, its logic
blocks ``flow/eco2/logic/``, and ``scripts/check_eco2.py`` checks its own
targets. The plan, section "Record timestamp ECO", gives its size, region
and timing.

Status
------

Run r19 (run record "r19: reset outputs and idle closes, every
configuration rebuilt") rebuilt every configuration from the repaired RTL
and signed each off at the sign-off command's default bars, on the
released outlines and macro places, with DRC and LVS clean. Flat timing
runs across the hierarchy on the hand-off SPEF of each top.

.. list-table:: Sign-off at the default bars, run r19 (setup at SS and hold at FF in ps)
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - IR drop
     - Flat timing, setup / hold
   * - ``ffx_slice`` (slice, frozen)
     - SIGNOFF PASS
     - +73.2
     - +6.3
     - 0.57%
     - not applicable
   * - ``ffx_top`` (top, frozen)
     - SIGNOFF PASS
     - +108.1
     - +4.8
     - 1.34%
     - +72.9 / +4.8
   * - ``ffx_slice_eco`` (slice, kit update)
     - SIGNOFF PASS
     - +57.5
     - +7.7
     - 0.57%
     - not applicable
   * - ``ffx_top_eco`` (top, kit update)
     - SIGNOFF PASS
     - +97.5
     - +7.6
     - 1.34%
     - +46.9 / +7.6
   * - ``ffx_slice_1g1`` (slice, grade at 909 ps)
     - SIGNOFF PASS
     - +42.0
     - +7.3
     - 0.62%
     - not applicable
   * - ``ffx_top_1g1`` (top, grade at 909 ps)
     - SIGNOFF PASS
     - +49.5
     - +10.3
     - 1.49%
     - +47.4 / +7.3
   * - ``ffx_top_eco2`` (top, revision 2)
     - SIGNOFF PASS
     - +71.3
     - +7.6
     - 1.34%
     - +48.8 / +7.6

The release bars were not run on this build. Releases 1.0, 1.1 and 1.2
(run records r13, r15 and r18) were signed off at them before the repairs,
and a checkout of one of them rebuilds its databases with the two faults.

The Liberty views of the slice in the frozen build and after the kit
update, and of the top in the frozen build, after the kit update and in
revision 2, are written after an extraction that the timer does not read,
so they carry no wire delay (README, "Open"). Time those blocks by flat
timing on the hand-off SPEF. The grade's views read that SPEF and carry
every wire. After the kit update the views to use are the ``_eco`` sets in
``build/views``, the ``_1g1`` sets for the 1.1 GHz grade, and
``ffx_top_eco2`` for revision 2's top. Figures through the register files
and SRAMs rest on their typical-only views and are estimates.
