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

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
file mkdir $build/views
write_timing_model -scene $corner -library_name ${design}_$corner $build/views/${design}_$corner.lib
