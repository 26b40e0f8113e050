# Detailed route on the global routes

set corners {SS FF}
source [file dirname [info script]]/../common/corners.tcl

read_lef $::env(SLICE_LEF)
foreach corner $corners {
    read_liberty -corner $corner [block_view $::env(SLICE_LIB) $corner]
}

set ::clock_tree_built 1
load_stage 5_1_global_route
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/5_route_drc.rpt -verbose 1

# The DEF is written either way, so that a route that does not close can be
# looked at.
save_stage 5_route
set report [open $build/reports/5_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
    error "route: $violations violations are left"
}
puts "route: no violations"
