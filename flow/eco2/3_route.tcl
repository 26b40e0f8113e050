# Record timestamp ECO: detailed route of the nets that the edits and repairs touched

set corners {SS FF}
source [file dirname [info script]]/../common/corners.tcl
read_lef $::env(SLICE_LEF)
foreach corner $corners {
    read_liberty -corner $corner [block_view $::env(SLICE_LIB) $corner]
}

set ::clock_tree_built 1
load_stage eco2_2_repair
set_propagated_clock [all_clocks]

# Wires that still serve are kept, and the router wires the rest on their
# global routes.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco2_3_route_drc.rpt -verbose 1

save_stage eco2_3_route
set report [open $build/reports/eco2_3_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
    error "route: $violations violations are left"
}
puts "route: no violations"
