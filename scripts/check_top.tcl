# Outline, slice channels, keep-out and pin sides of the final top, read from its DEF

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/top/settings.tcl

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}
read_lef $::env(CHECK_SLICE_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "check_top: $text"
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

proc examples {names} {
    join [lrange $names 0 2] {, }
}

proc quantity {count noun} {
    expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

proc layer_name {box} {
    set layer [$box getTechLayer]
    expr {$layer eq "NULL" ? "a via" : [$layer getName]}
}

# Outline
# The floorplan rounds the height to rows and the width to sites and the M5
# pitch, which moves the ratio by less than 0.05%. We allow 1%, as the
# slice's check does for its core, which still holds the ratio to 1.6 at the
# specification's two digits.
set aspect_tolerance 0.01
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
puts [format "check_top: die %.3f x %.3f um, height over width %.4f" $width $height $aspect]
if {abs($aspect - $die_aspect) > $aspect_tolerance * $die_aspect} {
    fault [format "height over width is %.4f, not %.2f within %.0f%%" $aspect $die_aspect [expr {100 * $aspect_tolerance}]]
}

# Slice array
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
set slices {}
foreach name $slice_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ffx_slice" || ![$inst isPlaced]} {
        fault "$name is not a placed ffx_slice"
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        fault "$name is [$inst getOrient], not R0"
    }
    set box [$inst getBBox]
    dict set slices $name $box
    puts [format "check_top: %s at %.3f, %.3f to %.3f, %.3f um" $name \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[dict size $slices] != 4} {
    puts "check_top: FAIL, [quantity [llength $faults] fault]"
    exit 1
}
lassign [lmap name $slice_names {dict get $slices $name}] north_west north_east south_west south_east

# Channels
# Measured between the slice outlines. The specification's 12 um holds for
# the row channel as well as for the column channel.
set channel_max $column_channel_max
set channels [list \
    "column channel, north row" [expr {[$north_east xMin] - [$north_west xMax]}] \
    "column channel, south row" [expr {[$south_east xMin] - [$south_west xMax]}] \
    "row channel, west column" [expr {[$north_west yMin] - [$south_west yMax]}] \
    "row channel, east column" [expr {[$north_east yMin] - [$south_east yMax]}]]
foreach {where gap} $channels {
    puts [format "check_top: %s %.3f um" $where [um $gap]]
    if {$gap <= 0} {
        fault "$where is closed, the slices are not in the 2 x 2 array"
    } elseif {$gap > [to_dbu $channel_max]} {
        fault [format "%s is %.3f um, wider than %.1f um" $where [um $gap] $channel_max]
    }
}

# Keep-out
set keep_box [list [expr {[$die xMax] - [to_dbu $keepout]}] [expr {[$die yMax] - [to_dbu $keepout]}] [$die xMax] [$die yMax]]
lassign $keep_box keep_left keep_bottom keep_right keep_top
puts [format "check_top: keep-out %.3f, %.3f to %.3f, %.3f um" \
    [um $keep_left] [um $keep_bottom] [um $keep_right] [um $keep_top]]

proc in_keepout {x0 y0 x1 y1} {
    expr {$x1 > $::keep_left && $x0 < $::keep_right && $y1 > $::keep_bottom && $y0 < $::keep_top}
}

proc covers_keepout {box} {
    expr {[$box xMin] <= $::keep_left && [$box yMin] <= $::keep_bottom
          && [$box xMax] >= $::keep_right && [$box yMax] >= $::keep_top}
}

# Below M5 the keep-out takes the blocked layers and the cut above each of
# them (V1 to V4).
set blocked_layers {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && $name in $keepout_layers} {
        dict set blocked_layers $name 1
    } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
              && [[$layer getLowerLayer] getName] in $keepout_layers} {
        dict set blocked_layers $name 1
    }
}
puts "check_top: keep-out layers [join [dict keys $blocked_layers] { }]"
if {[dict size $blocked_layers] != 2 * [llength $keepout_layers]} {
    fault "the keep-out layers [join $keepout_layers { }] and their cuts are not all in the technology"
}

# Cells
set cells_inside {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend cells_inside "[$inst getName] ([[$inst getMaster] getName])"
    }
}
set rows_inside {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend rows_inside [$row getName]
    }
}
puts "check_top: keep-out cells: [llength $cells_inside], rows: [llength $rows_inside]"
if {[llength $rows_inside]} {
    fault "[quantity [llength $rows_inside] row] reaching into the keep-out: [examples $rows_inside]"
}
if {$unplaced} {
    fault "[quantity $unplaced instance] not placed, so not judged against the keep-out"
}
if {[llength $cells_inside]} {
    fault "the keep-out holds [quantity [llength $cells_inside] cell]: [examples $cells_inside]"
}

# Via boxes on the blocked layers, relative to the via's origin
proc via_boxes {via} {
    global via_cache blocked_layers
    if {![info exists via_cache($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[dict exists $blocked_layers $layer]} {
                lappend boxes $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        set via_cache($via) $boxes
    }
    return $via_cache($via)
}

proc via_in_keepout {via x y} {
    foreach {layer x0 y0 x1 y1} [via_boxes $via] {
        if {[in_keepout [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]} {
            return $layer
        }
    }
    return ""
}

# Patch offsets of a wire, in the order that the decoder meets them. The
# decoder's Tcl interface cannot return them, so they are read from the
# wire's own entries (opcode 14 and three operands, opcode 11).
proc wire_patches {wire} {
    set patches {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        set patch [list [$wire getData $index]]
        for {set operand 1} {$operand <= 3} {incr operand} {
            if {([$wire getOpcode [expr {$index + $operand}]] & 0x1f) != 11} {
                error "patch at entry $index has no operand $operand"
            }
            lappend patch [$wire getData [expr {$index + $operand}]]
        }
        lappend patches $patch
        incr index 3
    }
    return $patches
}

# Routed wiring of the signal nets
# Segments are widened by half the layer's width, or the rule's where the
# net has one, at the sides and at the ends unless an extension is given.
set opcode_names {}
foreach name [info vars ::odb::dbWireDecoder_*] {
    dict set opcode_names [set $name] [string range [namespace tail $name] 14 end]
}
set decoder [odb::dbWireDecoder]
set routed_nets 0
set segments 0
set wires_inside {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    set half 0
    set blocked 0
    set last {}
    set patches {}
    set patch_count 0
    set hit ""
    $decoder begin $wire
    while {1} {
        set opcode [dict get $opcode_names [$decoder next]]
        switch $opcode {
            END_DECODE break
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set blocked [dict exists $blocked_layers [$layer getName]]
                set last {}
            }
            RULE {
                set rule_half [expr {[[$decoder getRule] getWidth] / 2}]
                if {$rule_half > $half} {
                    set half $rule_half
                }
            }
            POINT - POINT_EXT {
                set reach $half
                if {$opcode eq "POINT_EXT"} {
                    lassign [$decoder getPoint_ext] x y extension
                    set reach [expr {max($half, $extension)}]
                } else {
                    lassign [$decoder getPoint] x y
                }
                if {[llength $last]} {
                    incr segments
                    lassign $last x0 y0
                    if {$blocked && [in_keepout [expr {min($x, $x0) - $reach}] [expr {min($y, $y0) - $reach}] \
                            [expr {max($x, $x0) + $reach}] [expr {max($y, $y0) + $reach}]]} {
                        set hit "[[$decoder getLayer] getName] wire"
                    }
                }
                set last [list $x $y]
            }
            VIA - TECH_VIA {
                if {[llength $last] == 0} {
                    fault "cannot place a via of [$net getName]"
                    break
                }
                set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $last x y
                set layer [via_in_keepout $via $x $y]
                if {$layer ne ""} {
                    set hit "$layer via [$via getName]"
                }
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set blocked [dict exists $blocked_layers [$layer getName]]
            }
            RECT {
                if {$patch_count == 0 && [catch {wire_patches $wire} patches]} {
                    set patches {}
                }
                if {$patch_count >= [llength $patches] || [llength $last] == 0} {
                    fault "cannot read the patches of [$net getName]"
                    break
                }
                lassign [lindex $patches $patch_count] x0 y0 x1 y1
                incr patch_count
                lassign $last x y
                if {$blocked && [in_keepout [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]} {
                    set hit "[[$decoder getLayer] getName] patch"
                }
            }
            ITERM - BTERM {}
            default {
                fault "cannot read the wiring of [$net getName] (opcode $opcode)"
                break
            }
        }
    }
    if {$patch_count && $patch_count != [llength $patches]} {
        fault "cannot read the patches of [$net getName]"
    }
    if {$hit ne ""} {
        lappend wires_inside "[$net getName] ($hit)"
    }
}
puts "check_top: keep-out signal nets below M5: [llength $wires_inside] of $routed_nets routed nets ($segments segments)"
if {$routed_nets == 0 || $segments == 0} {
    fault "the DEF holds no routed wiring"
}
if {[llength $wires_inside]} {
    fault "signal wiring in the keep-out below M5 on [quantity [llength $wires_inside] net]: [examples $wires_inside]"
}

# Rails, straps and their vias
set special_shapes 0
set specials_inside {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr special_shapes
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                set layer [via_in_keepout $via $x $y]
                if {$layer ne ""} {
                    lappend specials_inside "[$net getName] ($layer via)"
                }
            } else {
                set layer [[$box getTechLayer] getName]
                if {[dict exists $blocked_layers $layer] && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    lappend specials_inside "[$net getName] ($layer)"
                }
            }
        }
    }
}
puts "check_top: keep-out special shapes below M5: [llength $specials_inside] of $special_shapes"
if {$special_shapes == 0} {
    fault "the DEF holds no special wiring"
}
if {[llength $specials_inside]} {
    fault "special wiring in the keep-out below M5, [quantity [llength $specials_inside] shape]: [examples $specials_inside]"
}

# Pins and fill
set others_inside {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [layer_name $box]
            if {[dict exists $blocked_layers $layer] && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend others_inside "pin [$bterm getName] ($layer)"
            }
        }
    }
}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    if {[dict exists $blocked_layers $layer] && [in_keepout [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
        lappend others_inside "fill ($layer)"
    }
}
puts "check_top: keep-out pin and fill shapes below M5: [llength $others_inside]"
if {[llength $others_inside]} {
    fault "pins or fill in the keep-out below M5, [quantity [llength $others_inside] shape]: [examples $others_inside]"
}

# Blockages
# Each must cover the whole keep-out by itself.
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [covers_keepout [$blockage getBBox]]} {
        set placement_blocked 1
    }
}
set routing_blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers_keepout $box]} {
        lappend routing_blocked [[$box getTechLayer] getName]
    }
}
puts "check_top: keep-out blockages: placement [expr {$placement_blocked ? "yes" : "no"}], routing on [join [lsort -unique $routing_blocked] { }]"
if {!$placement_blocked} {
    fault "no placement blockage covers the keep-out"
}
foreach layer $keepout_layers {
    if {$layer ni $routing_blocked} {
        fault "no routing blockage on $layer covers the keep-out"
    }
}

# Pin sides
# Channels enter on the west edge of the north strip, ch0_ northmost, with
# clk and rst_n in the strip's lowest clock_pin_span. The export leaves on
# the east edge below the keep-out. Ring and scan ports sit on the south
# edge between u_slice2 and u_slice3. Supply pins are on M9.
set supply_pin_layer M9
set strip_bottom [expr {max([$north_west yMax], [$north_east yMax])}]
set clock_top [expr {$strip_bottom + [to_dbu $clock_pin_span]}]
set central_left [$south_west xMax]
set central_right [$south_east xMin]
puts [format "check_top: north strip from %.3f um, central channel %.3f to %.3f um" \
    [um $strip_bottom] [um $central_left] [um $central_right]]

proc pin_group {name} {
    if {[regexp {^ch([0-3])_} $name -> channel]} {
        return ch$channel
    }
    if {$name in {clk rst_n}} {
        return clock
    }
    if {[string match ex_* $name]} {
        return export
    }
    if {[regexp {^(ring_in_|ring_out_|ring_clk$|ring_rst_n$|scan_)} $name]} {
        return south
    }
    return ""
}

proc edges {box} {
    global die
    set found {}
    if {[$box xMin] == [$die xMin]} { lappend found west }
    if {[$box xMax] == [$die xMax]} { lappend found east }
    if {[$box yMin] == [$die yMin]} { lappend found south }
    if {[$box yMax] == [$die yMax]} { lappend found north }
    return $found
}

set groups {ch0 ch1 ch2 ch3 clock export south}
foreach group $groups {
    dict set pins $group {}
    dict set low $group {}
    dict set high $group {}
    dict set layers $group {}
    dict set centres $group {}
    dict set misplaced $group {}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        fault "pin $name has no shape"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            set layer [layer_name $box]
            if {$layer ne $supply_pin_layer} {
                fault "supply pin $name is on $layer, not $supply_pin_layer"
            }
        }
        continue
    }
    set group [pin_group $name]
    if {$group eq ""} {
        fault "pin $name has no side rule"
        continue
    }
    dict lappend pins $group $name
    foreach box $boxes {
        set on [edges $box]
        dict lappend layers $group [layer_name $box]
        switch -glob $group {
            ch* - clock {
                set good [expr {"west" in $on && [$box yMin] >= $strip_bottom}]
                if {$group eq "clock" && [$box yMax] > $clock_top} {
                    set good 0
                }
                set along [list [$box yMin] [$box yMax]]
            }
            export {
                set good [expr {"east" in $on && [$box yMax] <= $keep_bottom}]
                set along [list [$box yMin] [$box yMax]]
            }
            south {
                set good [expr {"south" in $on && [$box xMin] >= $central_left && [$box xMax] <= $central_right}]
                set along [list [$box xMin] [$box xMax]]
            }
        }
        if {!$good} {
            dict lappend misplaced $group [format "%s at %.3f, %.3f (%s)" $name \
                [um [$box xMin]] [um [$box yMin]] [expr {[llength $on] ? [join $on /] : "inside"}]]
        }
        dict lappend low $group [lindex $along 0]
        dict lappend high $group [lindex $along 1]
        dict lappend centres $group [expr {([lindex $along 0] + [lindex $along 1]) / 2.0}]
    }
}

set rules [list \
    ch0 "west edge of the north strip" \
    ch1 "west edge of the north strip" \
    ch2 "west edge of the north strip" \
    ch3 "west edge of the north strip" \
    clock "west edge, lowest $clock_pin_span um of the north strip" \
    export "east edge below the keep-out" \
    south "south edge in the central channel"]
foreach group $groups {
    set count [llength [dict get $pins $group]]
    if {$count == 0} {
        fault "no pins of group $group"
        continue
    }
    set span [format "%.3f to %.3f um" [um [tcl::mathfunc::min {*}[dict get $low $group]]] \
        [um [tcl::mathfunc::max {*}[dict get $high $group]]]]
    puts "check_top: pins $group: $count on [join [lsort -unique [dict get $layers $group]] /], $span, rule: [dict get $rules $group]"
    set wrong [dict get $misplaced $group]
    if {[llength $wrong]} {
        fault "[quantity [llength $wrong] pin] of group $group not on the [dict get $rules $group]: [examples $wrong]"
    }
}

# Order along the west edge
# ch0_ to ch3_ run from the north, then clk and rst_n. Pins on M4 and M6
# may sit on neighbouring tracks across a band's edge, so their shapes can
# overlap in y and the order is taken at their centres.
set order {ch0 ch1 ch2 ch3 clock}
foreach upper [lrange $order 0 end-1] lower [lrange $order 1 end] {
    if {[llength [dict get $centres $upper]] == 0 || [llength [dict get $centres $lower]] == 0} continue
    if {[tcl::mathfunc::min {*}[dict get $centres $upper]] <= [tcl::mathfunc::max {*}[dict get $centres $lower]]} {
        fault "pins of group $upper are not all north of group $lower"
    }
}

if {[llength $faults]} {
    puts "check_top: FAIL, [quantity [llength $faults] fault]"
    exit 1
}
puts "check_top: PASS"
