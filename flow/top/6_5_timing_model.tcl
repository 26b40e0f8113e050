# Liberty view of the top at one corner

# Each corner has a session of its own: with several loaded, the fast view
# would take the slow corner's clock-to-output.
set corner $::env(FLOW_VIEW_CORNER)
set corners [list $corner]
source [file dirname [info script]]/../common/corners.tcl
read_lef $::env(SLICE_LEF)
read_liberty -corner $corner [block_view $::env(SLICE_LIB) $corner]

# The model would count the clock ports' drivers into every arc, so the
# signed SDC is read with its set_driving_cell lines left out.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
load_stage 6_final
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# A build whose own extraction keeps the vias' resistance names its SPEF in
# FLOW_RC_SPEF; the others extract here.
if {[info exists ::env(FLOW_RC_SPEF)] && $::env(FLOW_RC_SPEF) ne ""} {
    read_spef $::env(FLOW_RC_SPEF)
} else {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
}
file mkdir $::env(VIEW_OUT)
write_timing_model -scene $corner -library_name ${design}_$corner $::env(VIEW_OUT)/${design}_$corner.lib

# The model times rst_n and ring_rst_n as setup checks, but each reaches
# only the asynchronous clears of reset synchronizers (in the slices too),
# so their arcs are recovery checks.
set view $::env(VIEW_OUT)/${design}_$corner.lib
set channel [open $view r]
set text [read $channel]
close $channel
foreach reset {rst_n ring_rst_n} {
    set start [string first "pin(\"$reset\")" $text]
    set end [string first {pin(} $text [expr {$start + 10}]]
    set group [string range $text $start [expr {$end - 1}]]
    set fixed [string map {"timing_type : setup_rising" "timing_type : recovery_rising"} $group]
    if {$start < 0 || $group eq $fixed} {
        error "no setup arc on $reset in $view"
    }
    set text [string replace $text $start [expr {$end - 1}] $fixed]
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
