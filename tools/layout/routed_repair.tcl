# laypnr repairs on extracted wires with one command of its own, which
# extracts, repairs, places and routes the changed nets again until the ends
# meet the margins. The stage sets the margins, options and layers.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -repair_args {-skip_remap -skip_cell_moves -skip_placing_again} \
    -hold_args $hold_repair_options \
    -design_args [list -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set routed_repair_done 1
