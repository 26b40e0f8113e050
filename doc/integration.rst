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

Each level is handed over as a set of views written from its final
database. ``make views-slice`` runs the slice through routing and writes its
views into ``build/ffx_slice/views/``, and ``make final-slice`` writes the
final database, GDS and SPEF beside them.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Notes
   * - GDS
     - ``views/ffx_slice.gds``
     - The register files' cells are empty, since the kit has no layout for
       them.
   * - LEF abstract
     - ``views/ffx_slice.lef``
     - Outline 127.116 x 152.280 um. M1 to M6 are obstructed over the whole
       outline.
   * - Liberty
     - ``views/ffx_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the routed slice on extracted parasitics, at SS
       (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Its arcs
       include the slice's clock tree. They rest on the register files'
       typical-only view and are estimates.
   * - Netlist
     - ``views/ffx_slice.v``
     - Final netlist without tap and fill cells.
   * - SPEF
     - ``6_final.spef``
     - Written by the final stage. It is not copied into ``views/``.
   * - SDC
     - ``views/ffx_slice.sdc``
     - The functional constraints as the final stage writes them.

The constraints by mode are in ``constraints/`` (``ffx_slice_func.sdc``,
``ffx_slice_shift.sdc``, ``ffx_top_func.sdc``, ``ffx_top_shift.sdc``, each
sourcing its level's common file). They source the sign-off installation's
SDC helper for the clock's mean arrival, so a tool that reads them needs
that helper on its path.

The top is built through placement so far. Its stages from the clock tree
to the final database and GDS (``cts-top``, ``route-top``, ``final-top``)
have not given a result yet, and its LEF abstract and Liberty views are not
written. The top's views are to follow the slice's pattern.

Slice boundary
--------------

Every signal pin of the slice is on its north edge, on M5, 0.024 x 0.24 um,
every 0.48 um from x = 23.004 to 104.124 um in the order below. Every
port meets a flop next to its pin, except that ``res_ready`` enables the
result register through one gate.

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
running the core width (x = 1.08 to 126.036 um). VSS straps start at y =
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
blocked there. The process and thermal monitor placed in it must be wired
on M5 or above, where the top's M5 to M9 straps also pass.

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
clock-tree arcs (107 to 145 ps at SS with a 20 ps input transition). The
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
     - 2,501, 2,501, 2,501 and 2,502
   * - 16 to 19
     - ``clk``
     - 2,932
   * - 20
     - ``ring_clk``
     - 282

Each flop's scan input takes the inverted output of the one before, so the
data inverts at every flop. The order follows the placement and is in each
level's final netlist. The first stages of the synchronizers and the reset
synchronizers are not in any chain.

Budgets
-------

The partition budget of a slice port is the time that the top may use
outside the slice in each 1 ns cycle. These were set from the first
placement of the top, and the plan ("Partition budgets") shows how.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Side
     - Budget (ps)
   * - ``sn_tvalid``, ``sn_tdata``, ``sn_tkeep``, ``sn_tlast``, ``sn_poff``
     - in
     - 600
   * - ``sn_tready``
     - out
     - 700
   * - ``cmd_valid``, ``cmd_kind``, ``cmd_slot``, ``cmd_first``,
       ``cmd_close``, ``cmd_ignore``
     - in
     - 550
   * - ``cmd_ready``
     - out
     - 750
   * - ``res_ready``
     - in
     - 450
   * - ``res_valid``, ``res_slot``, ``res_sum``, ``res_bytes``
     - out
     - 700

The top's own port budgets are the specification's (plan, "Targets"). The
static IR-drop limit of 2.5% per rail is shared out as 1.0% inside the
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
stays valid, while the Liberty, netlist, SPEF and GDS views are delivered
again from ``build/ffx_slice_eco/views`` and ``build/ffx_top_eco``.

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

Status
------

Both levels are signed off by the sign-off command (run r09, and again in
run r11 under the lock's die-area goals): the slice at 127.008 x 152.010 um
and the top at 268.164 x 429.030 um, built from a clean checkout, with DRC
and LVS clean, static IR drop of 0.57% in the slice and 1.34% in the top,
and hold of +6.1 ps at FF at both levels (+6.2 ps in flat timing across the
hierarchy).

The late kit update is signed off as an ECO of both levels (run r11), on
the same outlines, pins and macro places: setup +57.9 ps at SS and hold
+7.8 ps at FF in the slice, and setup +108.5 ps and hold +8.4 ps at the top, whose IR drop is 1.35% with the four slices. The hand-off views to use
after the update are the ECO's: LEF abstract (the same geometry as the
signed one), Liberty for SS, TT and FF (each written in a session of its
own, from an SDC without driving cells), netlist, SPEF, GDS and SDC in
``build/ffx_slice_eco/views``, and the top's in ``build/ffx_top_eco``.
Figures through the register files and SRAMs rest on their typical-only
views and are estimates.
