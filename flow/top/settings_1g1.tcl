# ffx_top layout settings of the 1.1 GHz grade, over those of the 1.0 GHz
# build (settings.tcl). The outline, pins and floorplan concept stay.

# Scan
# At 909 ps the wires between the south edge's scan ports and the chains'
# ends at the slices' north pins and in the strip do not fit a cycle with
# the specification's 400 ps outside: the slice's scan output was the worst
# flat path of the 1.0 GHz build after its ECO, the slice's scan input used
# 702 ps outside the slice at the grade's first top placement, and the
# placer pulled the last flop of a top chain, with its clock gate, from the
# strip down to the south edge. Each slice chain gets a pipeline flop on its
# way out and each top chain one at each end. The slices' scan inputs pass
# through flops of the RTL (slice_scan_in), which stay plain and out of
# every chain.
set scan_pipeline SDFHx1_ASAP7_75t_L
set scan_skip {*_sync.stage1* slice_scan_in*}

# Fill starts from the last repair on extracted wires
set routed_stage 5_3_routed_repair
