# Kit update ECO: timing repair on the global routes, with allowed cells only

set corners {SS FF}
source [file dirname [info script]]/../common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/eco/settings.tcl
if {$::env(FLOW_LEVEL) eq "top"} {
    read_lef $::env(SLICE_LEF)
    foreach corner $corners {
        read_liberty -corner $corner [block_view $::env(SLICE_LIB) $corner]
    }
}

set ::clock_tree_built 1
load_stage eco_1_edit
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The banned cells are gone from the update's Liberty, so repair cannot
# choose them; the bar is repeated for any view that still has them.
set_dont_use [concat $dont_use_cells *xp*_ASAP7_75t_*]

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

estimate_parasitics -global_routing
report_stage eco_2_before

# Repair
# Setup keeps some room for what detailed routing takes, and hold keeps the
# margin of the signed build. Logic is not rebuilt and standing cells are not
# moved, so that the ECO stays a change of sizes and buffers around the
# rebuilt cells. The top takes the signed build's repair hooks.
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
set repair_options {-skip_remap -skip_cell_moves -skip_placing_again}
set hold_repair_options {}
if {$::env(FLOW_LEVEL) eq "top"} {
    flow_hook top/repair
    flow_hook top/hold_repair
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options {*}$hold_repair_options

# Legalize
# Cells that repair left as they were are locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement -verbose

set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts [format "eco: repair added %d cells and resized %d" $added $resized]

check_flow_rules {VDD VSS}
save_stage eco_2_repair

# Reports
estimate_parasitics -global_routing
report_stage eco_2_repair
