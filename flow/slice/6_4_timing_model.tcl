# Liberty view of the slice at one corner

# Each corner has a session of its own: with several loaded, the fast view
# would take the slow corner's clock-to-output.
set corner $::env(FLOW_VIEW_CORNER)
set corners [list $corner]
source [file dirname [info script]]/../common/corners.tcl

# The port drivers are left out, since the model would count the clock
# port's driver into every arc.
set ::clock_tree_built 1
set ::port_drivers 0
load_stage 6_final
set_propagated_clock [all_clocks]

# A build whose own extraction keeps the vias' resistance names its SPEF in
# FLOW_RC_SPEF; the others extract here.
if {[info exists ::env(FLOW_RC_SPEF)] && $::env(FLOW_RC_SPEF) ne ""} {
    read_spef $::env(FLOW_RC_SPEF)
} else {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
}
file mkdir $build/views
write_timing_model -scene $corner -library_name ${design}_$corner $build/views/${design}_$corner.lib

# The model times rst_n as a setup check, but rst_n reaches only the
# asynchronous clears of the reset synchronizer, so its arc is a recovery
# check. The top's timer treats a setup arc on rst_n as unconstrained under
# its bounded-delay exception, so the arc type is corrected here.
set view $build/views/${design}_$corner.lib
set channel [open $view r]
set text [read $channel]
close $channel
set start [string first {pin("rst_n")} $text]
set end [string first {pin(} $text [expr {$start + 10}]]
set group [string range $text $start [expr {$end - 1}]]
set fixed [string map {"timing_type : setup_rising" "timing_type : recovery_rising"} $group]
if {$start < 0 || $group eq $fixed} {
    error "no setup arc on rst_n in $view"
}
set channel [open $view w]
puts -nonewline $channel [string replace $text $start [expr {$end - 1}] $fixed]
close $channel
