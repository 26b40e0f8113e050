# Scan flops in place of the functional ones

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/views.tcl
source $flow_dir/common/scan.tcl

load_stage 2_1_floorplan

set swapped [scan_swap $scan_skip]
puts "scan: $swapped flops swapped for their scan twins"

save_stage 2_2_scan_swap
