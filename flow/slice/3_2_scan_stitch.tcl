# Scan chains stitched in placement order

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl

load_stage 3_1_global_place

scan_stitch $scan_chains $scan_band

check_flow_rules {}
save_stage 3_2_scan_stitch
write_verilog -remove_cells [list $tap_cell] $build/3_2_scan_stitch.v
