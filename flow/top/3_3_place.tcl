# Placement with the chains in: global, design repair, detailed, timing repair

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/views.tcl
source $flow_dir/common/checks.tcl
source [file dirname [info script]]/repeaters.tcl

load_stage 3_2_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -incremental -density $place_density

# Channel repeaters for the south row
set repeaters {}
foreach slice {u_slice2 u_slice3} {
    lappend repeaters {*}[channel_repeaters $slice $repeated_pins $repeater_cell [channel_rows $slice $repeater_rows]]
}
set_dont_touch [get_cells $repeaters]
global_connect
puts "repeaters: [llength $repeaters] in the rows' channel"

# Design repair
# The fanout bound gives scan_en and the other wide nets their buffer trees.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

detailed_placement

# Setup repair on the legal placement, with ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
check_flow_rules {VDD VSS}

save_stage 3_place
write_verilog $build/3_place.v

# Reports
# The flow times scan_en as a free input. The functional reports hold it at
# 0, as the func mode does.
file mkdir $build/reports
set summary $build/reports/3_place_summary.rpt
estimate_parasitics -placement
with_output_to_variable free {report_worst_slack -max}
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build/reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/3_place_hold.rpt
with_output_to_variable functional {
    report_worst_slack -max
    report_wns
    report_tns
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open $summary w]
puts $report "scan_en free: [string trim $free]"
puts $report "scan_en at 0:\n[string trim $functional]"
close $report

# Threshold voltage mix, against the 35% bound on SLVT
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr flavors $flavor
    }
}
set total [tcl::mathop::+ {*}[dict values $flavors]]
set report [open $build/reports/3_place_summary.rpt a]
dict for {flavor count} $flavors {
    puts $report [format "cells %-2s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report
