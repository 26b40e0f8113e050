# Record timestamp ECO: clock slew and timing repair on the global routes,
# with allowed cells only

set corners {SS FF}
source [file dirname [info script]]/../common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/eco2/settings.tcl
source $flow_dir/eco2/reports.tcl
source $flow_dir/eco2/routes.tcl
source $flow_dir/eco2/changes.tcl
read_lef $::env(SLICE_LEF)
foreach corner $corners {
    read_liberty -corner $corner [block_view $::env(SLICE_LIB) $corner]
}

set ::clock_tree_built 1
load_stage eco2_1_edit
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells *xp*_ASAP7_75t_*]

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

estimate_parasitics -global_routing
report_stage eco2_2_before
report_eco2_paths eco2_2_before

report_eco2_clock_slew eco2_2_before

# Repair
# The global routes' estimate reads the signed paths up to 30 ps worse than
# the extraction that signed them (scan_en into the ring's flops, for one),
# and a free repair here resized some 2,800 old cells after them. So at this
# stage only the change's cells may be sized, and only the nets that touch
# them buffered; every old cell and net is held. The routed repair, on
# extracted wires, is free. Margins and options are the kit update ECO's.
set change_cells {}
set list [open $build/reports/eco2_1_edit_cells.txt]
foreach line [split [read $list] \n] {
    if {$line ne "" && ![string match #* $line]} {
        dict set change_cells [lindex [split $line " "] 0] 1
    }
}
close $list
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $change_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    set touches 0
    foreach iterm [$net getITerms] {
        if {[dict exists $change_cells [[$iterm getInst] getName]]} {
            set touches 1
            break
        }
    }
    if {!$touches} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts [format "eco2: %d old cells and %d old nets held" [llength $held_cells] [llength $held_nets]]

set changes [open $build/reports/eco2_2_repair_cells.txt w]
puts $changes "# instance change class"

set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
set repair_options {-skip_remap -skip_cell_moves -skip_placing_again}
set hold_repair_options {}
flow_hook top/repair
flow_hook top/hold_repair
global_route -start_incremental
set state [cell_state]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set next [cell_state]
log_changes $changes $state $next electrical
set state $next
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
set next [cell_state]
log_changes $changes $state $next setup
set state $next
repair_timing -hold -hold_margin $hold_margin {*}$repair_options {*}$hold_repair_options
set next [cell_state]
log_changes $changes $state $next hold
set state $next

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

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
end_routes $build/reports/eco2_2_repair_congestion.rpt $overflow_limit
check_placement -verbose
set next [cell_state]
log_changes $changes $state $next legalization
close $changes

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
puts [format "eco2: repair added %d cells, resized %d and moved %d" $added $resized $moved]

check_flow_rules {VDD VSS}
save_stage eco2_2_repair

# Reports
estimate_parasitics -global_routing
report_stage eco2_2_repair
report_eco2_paths eco2_2_repair
