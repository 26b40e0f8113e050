# Top floorplan: outline, slices, memories, keep-out, pins and taps

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/views.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Outline
# The slices sit on the M5 track pitch, so that their pins stay on the
# top's tracks.
set slice [[ord::get_db] findMaster ffx_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set track [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
set west [expr {ceil($core_margin / $track) * $track}]
set east [expr {$west + floor(($slice_width + $column_channel_max) / $track) * $track}]
set core_width [expr {ceil(($east + $slice_width - $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {round($die_aspect * $die_width / $row_height) * $row_height}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Slices
set south $core_bottom
set north [expr {$south + $slice_height + $row_channel_rows * $row_height}]
set strip_bottom [expr {$north + $slice_height}]
place_macro -macro_name u_slice0 -location [list $west $north] -orientation R0 -exact
place_macro -macro_name u_slice1 -location [list $east $north] -orientation R0 -exact
place_macro -macro_name u_slice2 -location [list $west $south] -orientation R0 -exact
place_macro -macro_name u_slice3 -location [list $east $south] -orientation R0 -exact

# Memories
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Memories start on a row, so that place_macro's snap to the pin tracks
# cannot push them past the core edge.
proc hang_from_top {names places} {
    global core_bottom core_top row_height
    foreach name $names place $places {
        lassign $place x orient
        set master [[[ord::get_db_block] findInst $name] getMaster]
        set height [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
    }
}

hang_from_top [instances_of fakeram_256x64] $way_places
hang_from_top [instances_of fakeregfile_128x64] $record_places

# The queue's top edge keeps a gap to the keep-out so that its halo stays
# out of the monitor's corner.
set queue [lindex [instances_of fakeram7_64x256] 0]
set queue_master [[$block findInst $queue] getMaster]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set keepout_left [expr {$die_width - $keepout}]
set keepout_bottom [expr {$die_height - $keepout}]
set queue_bottom [expr {$core_bottom + floor(($keepout_bottom - $queue_keepout_gap - $queue_height - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name $queue -location [list [expr {$core_right - $queue_width}] $queue_bottom] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep-out
# Its rows are cut as well, so that neither taps nor the grid's rails reach
# into it.
create_blockage -region [list $keepout_left $keepout_bottom $die_width $die_height]
set keepout_box [list [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0]} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [expr {([lindex $keepout_box 0] - $x) / [$row_site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites [$row_site getWidth]
}

# Pins
set channel_span [expr {($core_top - $strip_bottom - $clock_pin_span) / 4}]
for {set channel 0} {$channel < 4} {incr channel} {
    set top [expr {$core_top - $channel * $channel_span}]
    set_io_pin_constraint -pin_names [get_ports ch${channel}_*] \
        -region left:[expr {$top - $channel_span}]-$top
}
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
    -region left:$strip_bottom-[expr {$strip_bottom + $clock_pin_span}]
set_io_pin_constraint -pin_names [get_ports ex_*] \
    -region right:$strip_bottom-[expr {$keepout_bottom - 1.0}]
set_io_pin_constraint -pin_names [get_ports {ring_* scan_*}] \
    -region bottom:[expr {$west + $slice_width}]-$east
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_1_floorplan
