# Global route, antenna repair and timing repair on the routes

set corners {SS FF}
source [file dirname [info script]]/../common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl

set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*]

# Register-file pin edges
# Each file's pins are M4 stubs on its channel edge, three M4 tracks apart.
# Where an M5 track runs just outside that edge (two of the four pairs), the
# router drops a via stack onto every pin, and neighbouring stacks short on
# M6. M5 is kept off a strip along the edge, so that every pin is reached on
# M4 from the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set strip [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    odb::dbObstruction_create $block $m5 [expr {$edge - $strip}] [$box yMin] [expr {$edge + $strip}] [$box yMax]
}

# Route
# Over the register files only M5 and M6 are free, and M6 is the one
# horizontal layer there, so it keeps its whole capacity.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Antennas
repair_antennas -jumper_only
check_antennas -report_file $build/reports/5_1_antennas.rpt

# Repair
# Hold keeps a margin here for the top's flat timing. The repair then also
# pads ends that meet hold narrowly against crosstalk, which sign-off does
# not time, at a cost of several hundred buffers.
set setup_margin 40
set hold_margin 6
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

check_flow_rules {VDD VSS}
save_stage 5_1_global_route

# Reports
estimate_parasitics -global_routing
report_stage 5_1_global_route
