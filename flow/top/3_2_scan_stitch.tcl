# Scan chains stitched in placement order, one clock domain to a chain

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/scan_chains.tcl
source $flow_dir/common/checks.tcl

load_stage 3_1_global_place

stitch_top $core_chains $ring_chain $scan_band
# A grade whose settings name a pipeline cell gives the core chains
# pipeline flops beside their ports.
if {[info exists scan_pipeline]} {
    pipeline_core_chains $scan_pipeline {u_slice0 u_slice1 u_slice2 u_slice3} 4 $core_chains
}
check_flow_rules {}

save_stage 3_2_scan_stitch
write_verilog $build/3_2_scan_stitch.v
