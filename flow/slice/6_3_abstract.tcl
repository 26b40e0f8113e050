# Abstract LEF of the slice for the top

source [file dirname [info script]]/../common/stage.tcl

set ::clock_tree_built 1
load_stage 6_final

# The grid's M6 straps are the block's supply pins, and every layer up to
# M6 is closed over the die, so the top routes over the slice on M7 only.
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
