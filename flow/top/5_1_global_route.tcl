# Global route, antenna repair and timing repair on the routes

set corners {SS FF}
source [file dirname [info script]]/../common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/common/reports.tcl

read_lef $::env(SLICE_LEF)
foreach corner $corners {
    read_liberty -corner $corner [block_view $::env(SLICE_LIB) $corner]
}

set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*]

# Memory pin edges
# The memories' pins are M4 stubs on one edge, a few M4 tracks apart. Where
# an M5 track runs just outside that edge, the router drops a via stack onto
# every pin and neighbouring stacks short on M6. M5 is kept off a strip
# along the pin edge, so that every pin is reached on M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    odb::dbObstruction_create $block $m5 [expr {$edge - $strip}] [$box yMin] [expr {$edge + $strip}] [$box yMax]
}

# Route
# The keep-out's M1 to M4 blockage is part of the floorplan. M8 and M9 stay
# for the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Antennas
repair_antennas -jumper_only
check_antennas -report_file $build/reports/5_1_antennas.rpt

# Repair
# Extracted hold came out up to 8 ps below the estimate on global routes,
# and sign-off read a scan link at FF another 3.4 ps below the flow's final
# figure, so hold is repaired to a margin of 16 ps. The tool's hook keeps the
# repair to the ends under that margin, and keeps its crosstalk cures off.
flow_hook top/repair
set setup_margin 40
set hold_margin 16
set hold_repair_options {}
flow_hook top/hold_repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental
check_placement -verbose

check_flow_rules {VDD VSS}
save_stage 5_1_global_route

# Reports
estimate_parasitics -global_routing
report_stage 5_1_global_route
