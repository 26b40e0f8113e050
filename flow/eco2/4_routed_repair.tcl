# Record timestamp ECO: the last repairs on extracted wires of the routed database

set corners {SS FF}
source [file dirname [info script]]/../common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/eco2/settings.tcl
source $flow_dir/eco2/reports.tcl
source $flow_dir/eco2/changes.tcl
read_lef $::env(SLICE_LEF)
foreach corner $corners {
    read_liberty -corner $corner [block_view $::env(SLICE_LIB) $corner]
}

set ::clock_tree_built 1
load_stage eco2_3_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells *xp*_ASAP7_75t_*]

# Extraction annotates only the first corner, so every corner reads the
# parasitics back from the SPEF.
set rules $kit/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/eco2_3_route.spef
foreach scene $corners {
    read_spef -corner $scene $build/eco2_3_route.spef
}
report_stage eco2_3_route
report_eco2_paths eco2_3_route
report_eco2_clock_slew eco2_3_route
set changes [open $build/reports/5_route_cells.txt w]
puts $changes "# instance change class"
set state [cell_state]

# Slew and load
# Where the level keeps a margin, nets within it of their slew or load limit
# on the extracted wires are repaired first, and only the cells that this
# changes are placed and routed again.
if {$eco_slew_margin > 0 || $eco_cap_margin > 0} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
    extract_parasitics -ext_model_file $rules
    write_spef $build/eco2_3_route.spef
    foreach scene $corners {
        read_spef -corner $scene $build/eco2_3_route.spef
    }
}

set next [cell_state]
log_changes $changes $state $next electrical
set state $next

# Repair
# Only what misses on the extracted wires is repaired, with the margins of
# sign-off's fast and slow corners; standing cells are not moved.
set hold_repair_options {-skip_placing_again}
flow_hook top/repair
flow_hook top/hold_repair
lassign [split $signal_layers -] bottom_layer top_layer
set routed_setup_margin $eco_routed_setup_margin
set routed_hold_margin $eco_routed_hold_margin
set routed_slew_margin $eco_slew_margin
set routed_cap_margin $eco_cap_margin
flow_hook routed_repair
if {![info exists routed_repair_done]} {
    error "the layout tool has no repair on extracted wires"
}
log_changes $changes $state [cell_state] routed
close $changes

check_flow_rules {VDD VSS}
save_stage 5_route

# Reports
extract_parasitics -ext_model_file $rules
write_spef $build/5_route.spef
foreach scene $corners {
    read_spef -corner $scene $build/5_route.spef
}
report_stage 5_route
report_eco2_paths 5_route
report_eco2_clock_slew 5_route
