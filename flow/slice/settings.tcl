# ffx_slice layout settings, by stage

set macro_masters {fakeregfile_128x64}

# Cells that repair may not add
set dont_use_cells {DFFHQx4_* DFFLQx4_* DHL* DLL*}

# Floorplan
set core_utilization 0.46
set core_aspect 1.2

# The outline stays at the size that the first full build derived from
# 46% utilization, because the top's floorplan, grid and bumps are built
# on it. The floorplan reports the utilization that results.
set die_size {127.008 152.010}
set core_margin 1.08
set macro_halo 1.08
set macro_back_gap 2.16
set macro_orientations {R0 MY}
set channel_max_density 40
set pin_layer M5
set pin_pitch 0.48
set pin_length 0.24

# The counter array takes the middle of the logic area. Its band is held
# below full density so that the larger cells of the late kit update fit
# there without moving its neighbours.
set counter_band {0.30 0.75}
set counter_max_density 70

# Taps and power
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set strap_pitch 5.4

# Scan
# The reset synchronizer's flops have asynchronous clears and no scan twin,
# so they stay plain without a pattern here.
set scan_skip {}
set scan_chains 4
set scan_band 2.16

# Placement
set place_density 0.60
set max_fanout 24

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
