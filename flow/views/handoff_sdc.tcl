# Hand-off SDC of a level in one mode, as the final database resolves it

source [file dirname [info script]]/../common/stage.tcl
set mode $::env(VIEW_MODE)
if {$::env(FLOW_LEVEL) eq "top"} {
    read_lef $::env(SLICE_LEF)
    read_liberty $::env(SLICE_LIB)
}
read_db $build/6_final.odb

# The mode's own file sets scan_enable, so the flow's free scan enable is
# not used here. A grade names its own mode file in VIEW_SDC.
set sdc constraints/${design}_$mode.sdc
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    set sdc $::env(VIEW_SDC)
}
set ::clock_tree_built 1
set ::sdc_reading 1
read_sdc $sdc
set ::sdc_reading 0
if {[llength $::sdc_unmatched]} {
    error "$sdc: queries that match nothing: $::sdc_unmatched"
}
set_propagated_clock [all_clocks]

file mkdir $::env(VIEW_OUT)
write_sdc -map_hpins $::env(VIEW_OUT)/${design}_$mode.sdc
