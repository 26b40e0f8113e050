# Trial global route of the placed top, for its congestion

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/views.tcl

load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
with_output_to_variable routes {global_route -verbose -allow_congestion}
with_output_to_variable lengths {report_wire_length -summary -global_route}
set report [open $build/reports/3_place_congestion.rpt w]
puts $report [string trim $routes]
puts $report [string trim $lengths]
close $report
