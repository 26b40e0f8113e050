# Record timestamp ECO settings, sourced after the top's own

# New cells
# The register's flops are the swap's twin of the synthesized DFFHQNx1, and
# its clock buffers the size of the tree's smaller leaf buffers.
set time_flop_master SDFHx1_ASAP7_75t_L
set clock_buffer_master BUFx6f_ASAP7_75t_L
set clock_group_size 10

# A leaf that takes a new clock buffer reads at most this slew at SS on the
# signed database's extracted wires, in ps, against the kit's 60.
set clock_leaf_slew 40

# Placement by query: the read and its register stay inside the middle 80%
# of the arrival flops' spread, and the other blocks within 10 um of what
# they join.
set slot_box_share 0.8
set anchor_box_margin 10
set placement_rounds 30
set pull_pin_limit 16

# Sites kept free on each side of a new cell when it is legalized
set eco_cell_padding 1

# Overflow allowed at the end of a global route session, in tracks over the
# router's adjusted capacity: the repair's buffers left 7 gcell edges one
# track over it, each with free tracks, and detailed routing cleared them.
set overflow_limit 8

# The top's own core chains; chain 20 shifts on the ring clock.
set eco_scan_chains {16 17 18 19}

# Repair: the kit update ECO's margins, on the same database
set eco_setup_margin 20
set eco_hold_margin 16
set eco_slew_margin 15
set eco_cap_margin 10
set eco_routed_setup_margin 5
set eco_routed_hold_margin 3
