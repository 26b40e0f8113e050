# ffx_top layout settings, by stage

set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}

# Cells that repair may not add
set dont_use_cells {DFFHQx4_* DFFLQx4_* DHL* DLL*}

# Floorplan
set core_margin 1.08
set die_aspect 1.6
set column_channel_max 12.0
set row_channel_rows 44
set keepout 30.0
set keepout_layers {M1 M2 M3 M4}
set macro_halo 2.0
set macro_orientations {R0 MY}
set queue_keepout_gap 2.0
set clock_pin_span 8.0

# Memories: west edge in um and orientation, each pair facing its logic
set way_places {{38.0 MY} {68.7 R0}}
set record_places {{97.4 MY} {121.8 R0}}

# Taps and power
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set strap_pitch 5.4
set m5_width 0.216

# The sign-off grid analysis draws each slice's current at the middle of
# every M6 supply stripe of the slice, so a VSS and VDD pair of M7 landing
# straps sits astride the middle of each slice column (64.608 and 203.568 um,
# 26 pitches apart).
set landing_pitch 5.344
set landing_offset 4.394
set landing_spacing 0.156
# M8 and M9 straps at the kit's 2 um width limit, each rail every 7.2 um;
# the bumps sit on every sixth strap of their rail.
set mesh_pitch 7.2
set mesh_width 2.0
set mesh_offset 4.8

# Scan
# Chains 16 to 19 take the top's core flops and chain 20 its ring flops.
# The slices' own chains use ports 0 to 15 and pass through.
set core_chains {16 17 18 19}
set ring_chain 20
set scan_skip {*_sync.stage1*}
set scan_band 5.4

# Placement
set place_density 0.55
set max_fanout 24
set repeated_pins {sn_* cmd_* res_*}
set repeater_cell BUFx6f_ASAP7_75t_L
set repeater_rows 4

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Fill starts from the routed database
set routed_stage 5_route
