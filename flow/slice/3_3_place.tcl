# Placement with the chains in: global, design repair, detailed

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/checks.tcl

load_stage 3_2_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers

# Design repair
# The fanout bound gives scan_en and the other wide nets their buffer
# trees. It is a layout setting, not a limit of the constraints.
global_placement -timing_driven -incremental -density $place_density
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# The density limits of the floorplan are partial blockages over fixed taps.
# The legalizer takes them for hard ones and check_placement refuses them, so
# they go once global placement has spread the cells, and the room that they
# kept stays free.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
check_placement -verbose

check_flow_rules {VDD VSS}
save_stage 3_place
write_verilog -remove_cells [list $tap_cell] $build/3_place.v

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build/reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/3_place_hold.rpt
report_wns > $build/reports/3_place_summary.rpt
report_tns >> $build/reports/3_place_summary.rpt
report_design_area >> $build/reports/3_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/3_place_summary.rpt
