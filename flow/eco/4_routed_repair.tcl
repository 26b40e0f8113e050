# Kit update ECO: the last repairs on extracted wires of the routed database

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
load_stage eco_3_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells *xp*_ASAP7_75t_*]

# Extraction annotates only the first corner, so every corner reads the
# parasitics back from the SPEF.
set rules $kit/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/eco_3_route.spef
foreach scene $corners {
    read_spef -corner $scene $build/eco_3_route.spef
}
report_stage eco_3_route

# Repair
# Only what misses on the extracted wires is repaired, with the margins of
# sign-off's fast and slow corners; standing cells are not moved.
set hold_repair_options {-skip_placing_again}
if {$::env(FLOW_LEVEL) eq "top"} {
    flow_hook top/repair
    flow_hook top/hold_repair
}
lassign [split $signal_layers -] bottom_layer top_layer
repair_routed_timing -setup_margin $eco_routed_setup_margin -hold_margin $eco_routed_hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_remap -skip_cell_moves -skip_placing_again} \
    -hold_args $hold_repair_options \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

check_flow_rules {VDD VSS}
save_stage 5_route

# Reports
extract_parasitics -ext_model_file $rules
write_spef $build/5_route.spef
foreach scene $corners {
    read_spef -corner $scene $build/5_route.spef
}
report_stage 5_route
