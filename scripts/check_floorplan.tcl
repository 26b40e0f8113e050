# Floorplan and scan targets of a placed slice, read from its DEF.
# Run as openroad -exit scripts/check_floorplan.tcl with CHECK_DEF,
# CHECK_LIMITS and FLOW_HOME set. It exits 1 if it finds a fault.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/slice/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
}

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "check_floorplan: $text"
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# Utilization
# Repair buffers come on top of the utilization that the floorplan sizes
# for, so the placed design may lie up to utilization_growth above it.
set utilization_growth 0.06
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {$used / $core_area}]
puts [format "check_floorplan: utilization %.3f, core %.2f x %.2f um" $utilization [um [$core dx]] [um [$core dy]]]
if {$utilization < $core_utilization - 0.01 || $utilization > $core_utilization + $utilization_growth} {
    fault [format "utilization %.3f is not within %.2f to %.2f" $utilization [expr {$core_utilization - 0.01}] [expr {$core_utilization + $utilization_growth}]]
}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} {
    fault [format "core height over width is %.3f, not %.2f" $aspect $core_aspect]
}

# Register-file row
# Eight files on the south edge in pairs facing a channel: MY then R0 from
# west to east, all at one height.
set macros [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $macros]
if {[llength $macros] != 8} {
    fault "[llength $macros] register files, not 8"
}
set row_y [[[lindex $macros 0] getBBox] yMin]
set index 0
foreach macro $macros {
    set box [$macro getBBox]
    set want [expr {$index % 2 ? "R0" : "MY"}]
    if {[$macro getOrient] ne $want} {
        fault "[$macro getName] is [$macro getOrient], not $want"
    }
    if {[$box yMin] != $row_y || [um [expr {[$box yMin] - [$core yMin]}]] > $macro_halo} {
        fault "[$macro getName] is not in the row on the south edge"
    }
    incr index
}
foreach {west east} $macros {
    if {[[$east getBBox] xMin] - [[$west getBBox] xMax] < 2 * round($macro_halo * $dbu)} {
        fault "[$west getName] and [$east getName] leave no channel"
    }
}

# Keep-outs
# No cell lies in a register file's halo, nor outside the core.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "[$inst getName] lies outside the core"
    }
    foreach macro $macros {
        set keep [$macro getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            fault "[$inst getName] lies in the halo of [$macro getName]"
        }
    }
}

# Pins
# Signal pins on the north edge on the pin layer, supply pins on M6 alone.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M6"} {
                    fault "supply pin $name is on $layer"
                }
            } else {
                if {$layer ne $pin_layer} {
                    fault "pin $name is on $layer, not $pin_layer"
                }
                if {[$box yMax] != [$die yMax]} {
                    fault "pin $name is not on the north edge"
                }
            }
        }
    }
}

# Scan chains
# Each chain runs from scan_in[k] to scan_out[k] through SI pins, across the
# buffers and inverters that repair may add, and every scan flop is on one
# chain. Only flops with an asynchronous clear may stay plain.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$out getNet]]
                }
            }
        }
    }
    return $found
}

proc chain_ports {net} {
    set found [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_ports [$out getNet]]
                }
            }
        }
    }
    return $found
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
        set next [chain_loads $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            fault "chain $chain forks after $length flops"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chain [$flop getName]]} {
            fault "[$flop getName] is on a chain twice"
            break
        }
        dict set on_chain [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            fault "chain $chain stops at [$flop getName]"
            break
        }
    }
    if {"scan_out\[$chain\]" ni [chain_ports $net]} {
        fault "chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
}
puts "check_floorplan: chains of [join $lengths {, }] flops"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
        fault "scan flop [$inst getName] is on no chain"
    }
    if {[regexp {^DFF} $master] && ![regexp {^DFFASR} $master]} {
        fault "[$inst getName] is a plain $master"
    }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "chain lengths differ by more than one flop"
}

# Routing layers
# The layout's routing ranges and the supply wires stay at or below the
# specification's top layer.
set limits [open $::env(CHECK_LIMITS)]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    set highest [lindex [split $range -] end]
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
        fault "routing range $range goes above $top_layer"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fault "[$net getName] has a wire on [$layer getName]"
            }
        }
    }
}

if {[llength $faults]} {
    puts "check_floorplan: FAIL, [llength $faults] faults"
    exit 1
}
puts "check_floorplan: PASS"
