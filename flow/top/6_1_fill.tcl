# Fill cells in the gaps of the rows

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/views.tcl

set ::clock_tree_built 1
load_stage $routed_stage

# Fillers carry only the rails, so they go in after routing. Decap cells
# stay out, since their metal could break spacing to the routed wires. A gap
# takes fillers of its neighbours' threshold voltage, so all three are given.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_1_fill
