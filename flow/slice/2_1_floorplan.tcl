# Slice floorplan: die, register-file row, pins, taps and placement limits

source [file dirname [info script]]/../common/stage.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
# Flops are counted at the size of their scan twins, which replace them
# after the floorplan.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> edge drive suffix]} {
        set master [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {$cell_area / $core_utilization}]

foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite asap7sc7p5t]
    if {$site_master ne "NULL"} break
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

set core_width [expr {sqrt($core_area / $core_aspect)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $core_aspect / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2 after scan, core %.3f x %.3f um at %.0f%%" \
    $cell_area $core_width $core_height [expr {100 * $core_utilization}]]

lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.3f" \
    $die_width $die_height $core_width $core_height [expr {$cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Register-file row
# Eight register files sit on the south edge in four facing pairs. The west
# file of each pair is mirrored, so both face one channel that leads north.
# The row's y is put on the M4 track grid, since every pin of the file is an
# M4 stub on its west edge.
set macros [lmap name [lsort -dictionary [lmap macro $macros {$macro getName}]] {$block findInst $name}]
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set pair_count [expr {[llength $macros] / 2}]
set channel_width [expr {($core_width - 2 * $pair_count * $macro_width - ($pair_count - 1) * $macro_back_gap) / $pair_count}]
set channel_width [expr {floor($channel_width / $site_width) * $site_width}]

set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_first [expr {[lindex [$m4_grid getGridY] 0] / double($dbu)}]
set m4_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / double($dbu)}]
foreach mterm [[[lindex $macros 0] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} break
}
set pin_offset [expr {[[$mterm getBBox] yCenter] / double($dbu)}]
set row_y [expr {$m4_first + ceil(($core_margin + $pin_offset - $m4_first) / $m4_pitch) * $m4_pitch - $pin_offset}]

set x $core_margin
set channels {}
foreach {west east} $macros {
    place_macro -macro_name [$west getName] -location [list $x $row_y] -orientation MY -exact
    set channel_x [expr {$x + $macro_width}]
    set east_x [expr {$core_margin + ceil(($channel_x + $channel_width - $core_margin) / $site_width) * $site_width}]
    lappend channels [list $channel_x $east_x]
    place_macro -macro_name [$east getName] -location [list $east_x $row_y] -orientation R0 -exact
    set x [expr {$core_margin + ceil(($east_x + $macro_width + $macro_back_gap - $core_margin) / $site_width) * $site_width}]
}
foreach macro $macros {
    $macro setPlacementStatus FIRM
}
puts [format "floorplan: register files at y %.3f, channels %.3f um wide" $row_y $channel_width]

# Rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Placement limits
# The halos are hard blockages, so that global placement keeps out of them
# as the cut rows do for the legal placement.
foreach macro $macros {
    set box [$macro getBBox]
    create_blockage -region [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# Each channel carries the 420 pins of its pair north, so logic may only
# take part of it.
set row_top [expr {$row_y + $macro_height + $macro_halo}]
foreach channel $channels {
    lassign $channel left right
    create_blockage -region [list [expr {$left + $macro_halo}] $core_margin [expr {$right - $macro_halo}] $row_top] \
        -max_density $channel_max_density
}

set logic_height [expr {$core_margin + $core_height - $row_top}]
lassign $counter_band band_low band_high
create_blockage -region [list $core_margin [expr {$row_top + $band_low * $logic_height}] \
    [expr {$core_margin + $core_width}] [expr {$row_top + $band_high * $logic_height}]] \
    -max_density $counter_max_density

# Pins
# Every signal pin is on the north edge on M5. Snippet beats take the west
# half and commands and results the east half, with clock, reset and scan
# enable between them.
set pin_order {}
foreach pattern {sn_tvalid sn_tready sn_tlast sn_tkeep* sn_poff* sn_tdata* \
        clk rst_n scan_en scan_in* scan_out* \
        cmd_valid cmd_ready cmd_kind cmd_first cmd_close cmd_ignore cmd_slot* \
        res_valid res_ready res_slot* res_bytes* res_sum*} {
    set names [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]
    lappend pin_order {*}[lsort -dictionary $names]
}
if {[llength $pin_order] != [llength [$block getBTerms]]} {
    error "floorplan: [llength $pin_order] of [llength [$block getBTerms]] ports have a place in the pin order"
}
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_first [expr {[lindex [$pin_grid getGridX] 0] / double($dbu)}]
set track_pitch [expr {([lindex [$pin_grid getGridX] 1] - [lindex [$pin_grid getGridX] 0]) / double($dbu)}]
set step [expr {round($pin_pitch / $track_pitch) * $track_pitch}]
if {$step * [llength $pin_order] > 0.9 * $die_width} {
    set step [expr {floor(0.9 * $die_width / [llength $pin_order] / $track_pitch) * $track_pitch}]
}
set start [expr {$die_width / 2 - $step * ([llength $pin_order] - 1) / 2}]
set start [expr {$track_first + round(($start - $track_first) / $track_pitch) * $track_pitch}]
set index 0
foreach name $pin_order {
    set x [expr {$start + $index * $step}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$die_height - $pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length]
    incr index
}

save_stage 2_1_floorplan
