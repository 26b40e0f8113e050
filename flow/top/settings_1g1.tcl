# ffx_top layout settings of the 1.1 GHz grade, over those of the 1.0 GHz
# build (settings.tcl). The outline, pins and floorplan concept stay.

# Scan: each slice chain gets a pipeline flop on its way to the top's port,
# since at 909 ps the wire from a slice's scan output to the port is too long
# for one cycle (the worst flat path of the 1.0 GHz build after its ECO).
set slice_scan_pipeline SDFHx1_ASAP7_75t_L
