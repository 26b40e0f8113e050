# First global placement, from which the scan chains are ordered

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/views.tcl

load_stage 2_floorplan

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

save_stage 3_1_global_place
