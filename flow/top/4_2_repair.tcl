# Timing repair behind the trees: setup at SS, hold at FF

set corners {SS FF}
source [file dirname [info script]]/../common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/hooks.tcl
source $flow_dir/common/reports.tcl

read_lef $::env(SLICE_LEF)
foreach corner $corners {
    read_liberty -corner $corner [block_view $::env(SLICE_LIB) $corner]
}

# Port budgets count from the mean clock arrival once the trees are built,
# so the constraints are read again with the trees in place.
set ::clock_tree_built 1
load_stage 4_1_cts
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# New and resized cells keep clear of the sizes below 1x, which the kit
# update removes.
set_dont_use [concat $dont_use_cells *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*]

# Repair
# Sign-off wants a buffer at every port that switches, and placement left
# most outputs without one. The setup margin keeps the 30 ps that the kit
# update will need, with some room for what routing takes, and the hold
# margin covers the step from estimated to extracted wires. The tool's hook
# turns off its crosstalk cures, which sign-off does not ask for.
flow_hook top/repair
set setup_margin 40
set hold_margin 5
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

check_flow_rules {VDD VSS}
save_stage 4_cts

# Reports
estimate_parasitics -placement
report_stage 4_cts
