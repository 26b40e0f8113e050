# Last repairs on extracted wires of the routed top

set corners {SS FF}
source [file dirname [info script]]/../common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/hooks.tcl

read_lef $::env(SLICE_LEF)
foreach corner $corners {
    read_liberty -corner $corner [block_view $::env(SLICE_LIB) $corner]
}

set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*]

# Repair
# Hold at the scan ports' pipeline flops, which sit at the ends of long
# clock branches in the channels, came out up to 30 ps lower after detailed
# routing than on the global routes, at SS more than at FF, and sign-off read
# the worst of them 7.5 ps below this extraction (-14.4 against -6.9 ps at
# SS). Only what misses on the extracted wires is repaired, and standing
# cells are not moved.
set rules $kit/rcx_patterns.rules
set routed_setup_margin 5
set routed_hold_margin 12
set routed_slew_margin 15
set routed_cap_margin 10
set hold_repair_options {-skip_placing_again}
flow_hook top/repair
flow_hook top/hold_repair
lassign [split $signal_layers -] bottom_layer top_layer
flow_hook routed_repair
if {![info exists routed_repair_done]} {
    error "the layout tool has no repair on extracted wires"
}

check_flow_rules {VDD VSS}
save_stage 5_3_routed_repair

# Reports
extract_parasitics -ext_model_file $rules
write_spef $build/5_3_routed_repair.spef
foreach scene $corners {
    read_spef -corner $scene $build/5_3_routed_repair.spef
}
report_stage 5_3_routed_repair
