# Record timestamp ECO: the change's cells added to the signed kit-update top

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/top/views.tcl
source $flow_dir/eco2/settings.tcl
source $flow_dir/eco2/reports.tcl
source $flow_dir/eco2/routes.tcl

set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The signed wires' parasitics, by which the clock step reads the leaves'
# slew at SS
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/eco2_1_start.spef
read_spef $build/eco2_1_start.spef

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco2: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# An input port's signal, behind its port buffer where it has one
proc port_signal {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    return $net
}

# Fillers go back after routing.
remove_fillers

set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# ECO blocks, each a list of {instance master {pin net ...}} with its ports
set eco_blocks {}
set eco_ports {}
foreach name {bit_read beat_time id_read} {
    source $::env(ECO2_CELLS)/$name.tcl
}

# Boundary nets
# The flops have only QN, so the blocks take the inverted outputs.
# The read has one copy for each bit of the time, each with its own decode
# of the slot.
set boundary {}
set copies {}
set slot_nets {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend slot_nets [pin_net [find_inst "u_export.slot\[$bit\]\$_SDFF_PP0_"] QN]
}
for {set bit 0} {$bit < 40} {incr bit} {
    set copy bit_read$bit
    lappend copies $copy bit_read
    for {set slot 0} {$slot < 64} {incr slot} {
        set flop [find_inst "u_lookup.u_slots.g_slot\[$slot\].arrival_q\[$bit\]\$_DFF_P_"]
        dict set boundary $copy "arrival_n\[$slot\]" [pin_net $flop QN]
    }
    for {set select 0} {$select < 6} {incr select} {
        dict set boundary $copy "slot_n\[$select\]" [lindex $slot_nets $select]
    }
}
lappend copies beat_time beat_time id_read id_read

set queue [find_inst u_export.u_queue.u_macro]
set write_beat1 [find_inst "u_export.write_beat1\$_SDFF_PP0_"]
dict set boundary beat_time write_beat1_n [pin_net $write_beat1 QN]
set time_flops {}
for {set bit 0} {$bit < 40} {incr bit} {
    # The name escapes its brackets as the synthesized registers' names do,
    # so that it is the register of the patched RTL and not a bus bit.
    set name "u_lookup.u_slots.info_time\\\[$bit\\\]\$_DFF_P_"
    set flop [odb::dbInst_create $block [$db findMaster $time_flop_master] $name]
    lappend time_flops $flop
    set time_n [odb::dbNet_create $block "eco2_info_time_n_$bit"]
    [$flop findITerm QN] connect $time_n
    dict set boundary bit_read$bit time_next [odb::dbNet_create $block "eco2_info_time_next_$bit"]
    [$flop findITerm D] connect [dict get $boundary bit_read$bit time_next]
    dict set boundary beat_time "time_n\[$bit\]" $time_n

    set ram_pin [$queue findITerm "wd_in\[[expr {176 + $bit}]\]"]
    dict set boundary beat_time "beat1_data\[$bit\]" [$ram_pin getNet]
    set write_data [odb::dbNet_create $block "eco2_queue_write_data_[expr {176 + $bit}]"]
    $ram_pin disconnect
    $ram_pin connect $write_data
    dict set boundary beat_time "write_data\[$bit\]" $write_data
}

dict set boundary id_read ring_valid [port_signal ring_in_valid]
dict set boundary id_read ring_write [port_signal ring_in_write]
for {set bit 0} {$bit < 16} {incr bit} {
    dict set boundary id_read "ring_addr\[$bit\]" [port_signal "ring_in_addr\[$bit\]"]
}
set ring_flops {}
for {set bit 0} {$bit < 2} {incr bit} {
    set flop [find_inst "u_ring.ring_out_data\[$bit\]\$_DFF_P_"]
    lappend ring_flops $flop
    set d_pin [$flop findITerm D]
    dict set boundary id_read "data_next\[$bit\]" [$d_pin getNet]
    set data_eco [odb::dbNet_create $block "eco2_ring_out_next_$bit"]
    $d_pin disconnect
    $d_pin connect $data_eco
    dict set boundary id_read "data_eco\[$bit\]" $data_eco
}

# Cells
# Inner nets are named after their block's copy. Every new cell is placed
# by query below.
set added {}
set cell_block {}
set cell_copy {}
foreach {block_name source} $copies {
    set nets [dict get $boundary $block_name]
    foreach port [dict get $eco_ports $source] {
        if {![dict exists $nets $port]} {
            error "eco2: $block_name port $port has no net in the design"
        }
    }
    foreach cell [dict get $eco_blocks $source] {
        lassign $cell name master_name pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco2: no cell $master_name in the updated kit"
        }
        set inst [odb::dbInst_create $block $master "eco2_${block_name}_$name"]
        foreach {pin net_name} $pins {
            if {![dict exists $nets $net_name]} {
                dict set nets $net_name [odb::dbNet_create $block "eco2_${block_name}_$net_name"]
            }
            [$inst findITerm $pin] connect [dict get $nets $net_name]
        }
        lappend added $inst
        dict set cell_block [$inst getName] $source
        dict set cell_copy [$inst getName] $block_name
    }
}
set bit 0
foreach flop $time_flops {
    lappend added $flop
    dict set cell_block [$flop getName] time_flop
    dict set cell_copy [$flop getName] bit_read$bit
    incr bit
}
global_connect
puts [format "eco2: %d cells added, of them %d flops" [llength $added] [llength $time_flops]]

# Placement by query
# Each block has a box: the reads and their register sit among the arrival
# flops (the middle 80% of their spread), the beat-0 select beside the
# queue's data pins and the ID read beside the ring's output flops. The
# arrival flops stand in one cluster for each bit, which the released hit
# read already uses, so each bit's read copy belongs at its cluster. A cell is
# moved, inside its box, to the weighted mean of the pins on its nets, a net
# of n such pins weighing 1/(n-1), so that the selects pull little and the
# arrival flops much; then the legalizer finds sites for the new cells
# alone.
proc spread_box {insts share} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {int((1.0 - $share) / 2 * ([llength $xs] - 1))}]
    set high [expr {[llength $xs] - 1 - $low}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

set arrival_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_lookup.u_slots.g_slot*.arrival_q*} [$inst getName]]} {
        lappend arrival_flops $inst
    }
}
set slot_box [spread_box $arrival_flops $slot_box_share]
set margin [expr {round($anchor_box_margin * $dbu)}]
proc grown_box {insts margin} {
    lassign [spread_box $insts 1.0] x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set queue_box [$queue getBBox]
set queue_edge [$queue_box xMin]
set beat_box [list [expr {$queue_edge - $margin}] [$queue_box yMin] $queue_edge [$queue_box yMax]]
set boxes [dict create bit_read $slot_box time_flop $slot_box beat_time $beat_box \
    id_read [grown_box $ring_flops $margin]]

# Pin positions: an old cell's centre, or the queue's data pin
proc pin_position {iterm positions} {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $positions $name]} {
        return [dict get $positions $name]
    }
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [inst_centre $inst]
}

# Each copy starts at the centre of the old cells that drive its inputs (a
# bit's arrival flops, for a read), inside its box.
set starts {}
foreach {block_name source} $copies {
    set sum_x 0
    set sum_y 0
    set count 0
    dict for {port net} [dict get $boundary $block_name] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![dict exists $cell_block [[$iterm getInst] getName]]} {
                lassign [inst_centre [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    lassign [dict get $boxes $source] x0 y0 x1 y1
    if {$count == 0} {
        dict set starts $block_name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    } else {
        dict set starts $block_name [list [expr {min(max($sum_x / $count, $x0), $x1)}] [expr {min(max($sum_y / $count, $y0), $y1)}]]
    }
}
set positions {}
foreach inst $added {
    set name [$inst getName]
    if {[dict exists $cell_copy $name]} {
        dict set positions $name [dict get $starts [dict get $cell_copy $name]]
    } else {
        lassign [dict get $boxes [dict get $cell_block $name]] x0 y0 x1 y1
        dict set positions $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
# The pins that pull: a net's old driver, the new cells on it and the old
# pins that the ECO connected. A net with more such pins than the limit (the
# slot select, which all copies share) pulls nothing, or it would draw every
# copy's decode to the middle. A new flop follows its read alone, so that the
# long wire east starts at the register.
set pulls {}
foreach inst $added {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[dict get $cell_block $name] eq "time_flop" && [[$iterm getMTerm] getName] ne "D"} continue
        set others {}
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set other_inst [$other getInst]
            if {[dict exists $cell_block [$other_inst getName]] || [$other isOutputSignal]
                || [string match eco2_* [$net getName]]} {
                lappend others $other
            }
        }
        if {[llength $others] == 0 || [llength $others] > $pull_pin_limit} continue
        set weight [expr {1.0 / [llength $others]}]
        foreach other $others {
            lappend pins $other $weight
        }
    }
    dict set pulls $name $pins
}
for {set round 0} {$round < $placement_rounds} {incr round} {
    set next {}
    foreach inst $added {
        set name [$inst getName]
        set pins [dict get $pulls $name]
        if {[llength $pins] == 0} continue
        set sum_x 0.0
        set sum_y 0.0
        set sum_weight 0.0
        foreach {iterm weight} $pins {
            lassign [pin_position $iterm $positions] x y
            set sum_x [expr {$sum_x + $weight * $x}]
            set sum_y [expr {$sum_y + $weight * $y}]
            set sum_weight [expr {$sum_weight + $weight}]
        }
        lassign [dict get $boxes [dict get $cell_block $name]] x0 y0 x1 y1
        set x [expr {min(max(round($sum_x / $sum_weight), $x0), $x1)}]
        set y [expr {min(max(round($sum_y / $sum_weight), $y0), $y1)}]
        dict set next $name [list $x $y]
    }
    set positions [dict merge $positions $next]
}
foreach inst $added {
    lassign [dict get $positions [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Clock
# The register runs every cycle, as the slot information beside it does.
# Its flops stand at their bits' clusters and are split by place into
# groups, and each group gets a clock
# buffer on the nearest leaf of the core clock's ungated tree that no other
# group takes and whose slew at SS on the signed wires leaves room, so that
# a leaf gains one sink and no leaf's slew grows by a whole group. The buffer
# stands beside the leaf's driver: placed at its group, it stretched the
# leaf's wire and doubled the leaf's slew (37.6 to 83.1 ps at SS).
proc ungated_leaf {net} {
    set seen 0
    while {$seen < 32} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [pin_net $inst A]
        incr seen
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [dict exists $cell_block [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    if {![ungated_leaf $net]} continue
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew > $clock_leaf_slew} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaves [$net getName] [list $net [inst_centre [$iterm getInst]]]
        }
    }
}
if {[dict size $leaves] == 0} {
    error "eco2: no ungated leaf of clk"
}

# Groups by halving along the longer side until each is small enough
proc split_groups {members size} {
    if {[llength $members] <= $size} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_groups [lrange $sorted $half end] $size]]
}

set members_all [lmap flop $time_flops {list $flop {*}[dict get $positions [$flop getName]]}]
set clock_cells {}
set leaf_report {}
set used_leaves {}
set group -1
foreach members [split_groups $members_all $clock_group_size] {
    incr group
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    set cx [expr {$sum_x / [llength $members]}]
    set cy [expr {$sum_y / [llength $members]}]
    set best ""
    dict for {name leaf} $leaves {
        if {[dict exists $used_leaves $name]} continue
        lassign [lindex $leaf 1] lx ly
        set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list [lindex $leaf 0] $distance [lindex $leaf 1]]
        }
    }
    if {$best eq ""} {
        error "eco2: fewer ungated leaves than clock groups"
    }
    set leaf_net [lindex $best 0]
    dict set used_leaves [$leaf_net getName] 1
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer_master] "eco2_clkbuf_info_time_$group"]
    set clock_net [odb::dbNet_create $block "eco2_clknet_info_time_$group"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $clock_net
    foreach member $members {
        [[lindex $member 0] findITerm CLK] connect $clock_net
    }
    lassign [lindex $best 2] bx by
    set master [$buffer getMaster]
    $buffer setLocation [expr {$bx - [$master getWidth] / 2}] [expr {$by - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend clock_cells $buffer
    lappend added $buffer
    dict set cell_block [$buffer getName] clock
    lappend leaf_report [list [$leaf_net getName] [$buffer getName] [llength $members]]
    puts "eco2: clock buffer [$buffer getName] on [$leaf_net getName], [llength $members] flops"
}

global_connect

# Scan
# Each new flop goes into the top's core chain that passes nearest, just
# ahead of that chain's nearest flop, taking its SI net and its scan enable.
# Chain 20 shifts on the ring clock and takes none.
proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_in\[$chain\]"} {
                    return [lreverse $flops]
                }
            }
            error "eco2: chain $chain has no driver on [$net getName]"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend flops $inst
            set net [pin_net $inst SI]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            set net [pin_net $inst A]
        } else {
            error "eco2: chain $chain passes [$inst getName], which is no flop or buffer"
        }
        if {[llength $flops] > 100000} {
            error "eco2: chain $chain does not end"
        }
    }
}

set chain_of {}
set chain_length {}
foreach chain $eco_scan_chains {
    set flops [chain_flops $chain]
    dict set chain_length $chain [llength $flops]
    foreach flop $flops {
        dict set chain_of [$flop getName] [list $chain $flop]
    }
}
set chain_added {}
foreach flop $time_flops {
    lassign [dict get $positions [$flop getName]] fx fy
    set best ""
    dict for {name entry} $chain_of {
        if {[dict exists $cell_block $name]} continue
        lassign [inst_centre [lindex $entry 1]] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $entry $distance]
        }
    }
    lassign [lindex $best 0] chain next
    set si [$next findITerm SI]
    set previous [$si getNet]
    $si disconnect
    [$flop findITerm SI] connect $previous
    $si connect [pin_net $flop QN]
    [$flop findITerm SE] connect [pin_net $next SE]
    dict incr chain_added $chain
}
foreach chain $eco_scan_chains {
    set more [expr {[dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0}]
    puts "eco2: scan chain $chain has [expr {[dict get $chain_length $chain] + $more}] flops, $more of them new"
}

# Legalize
# Old cells are locked, so that only the new ones move. The new cells keep a
# site free on each side, because the read's muxes gather where the slot
# state is densest and their pins overflowed the global routes there.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cell_block [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set padded [get_cells [lmap inst $added {$inst getName}]]
set_placement_padding -instances $padded -left $eco_cell_padding -right $eco_cell_padding
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved > 0} {
    error "eco2: legalization moved $moved old cells"
}

end_routes $build/reports/eco2_1_edit_congestion.rpt $overflow_limit

# The change's cells, by class, for the ECO's own check
set list [open $build/reports/eco2_1_edit_cells.txt w]
puts $list "# instance class block"
foreach inst $added {
    set name [$inst getName]
    set kind [dict get $cell_block $name]
    puts $list [format "%s %s %s" $name [expr {$kind eq "clock" ? "clock" : "change"}] $kind]
}
close $list
set list [open $build/reports/eco2_1_edit_clock.txt w]
foreach entry $leaf_report {
    puts $list [join $entry " "]
}
close $list

save_stage eco2_1_edit
