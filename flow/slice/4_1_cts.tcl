# Clock tree for clk, with the register files on the register tree

set corners {SS FF}
source [file dirname [info script]]/../common/corners.tcl
source $flow_dir/common/hooks.tcl

load_stage 3_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Register files off the tree
# The tree builder gives macro clock pins a tree of their own, which reaches
# them well before the flops. Their pins leave clk here and join the register
# tree once it is built.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}

# Tree
# Clock wires are priced as M5, where the trunks run, and not at the
# platform's mean of all layers, which is over twice the resistance.
set_wire_rc -clock -layer M5

# Skew is bounded so that the builder spends none on timing, and the slew
# aim at SS leaves margin under sign-off's 60 ps at typical. The tool's hook
# turns the bounds into options of its tree builder.
set clock_max_skew 25
set clock_max_slew 60
set clock_tree_options {}
flow_hook clock_tree
set clock_buffers [lmap drive {4 6f 8 12 16f} {string cat BUFx$drive _ASAP7_75t_L}]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers {*}$clock_tree_options

# Register files on the register tree
# A file's two clock pins load as much as 100 flops, too much for a leaf
# net, so each file gets a buffer of its own. That buffer is slow enough to
# stand in for the last two stages of the tree: it is fed from the net two
# levels above the leaf buffer nearest the file's clock pins, which brings
# the file close to the flops' arrival.
proc tree_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}

set tree_cells [concat $clock_buffers BUFx16f_ASAP7_75t_L]
set leaf_buffers {}
set nets [list $clock_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set reaches_flop 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[[$inst getMaster] getName] in $tree_cells} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set reaches_flop 1
        }
    }
    if {$reaches_flop && $net ne $clock_net} {
        lappend leaf_buffers [tree_driver $net]
    }
}

set regfile_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_pins {}
foreach iterm $macro_clock_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set nearest ""
    set best 1e12
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set feed [tree_input_net $nearest]
    set feed [tree_input_net [tree_driver $feed]]

    set buffer [odb::dbInst_create $block $regfile_buffer clkbuf_regfile_$index]
    set net [odb::dbNet_create $block clknet_regfile_$index]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $feed
        } elseif {[$pin isOutputSignal]} {
            $pin connect $net
        }
    }
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s" $name [$buffer getName] [$feed getName]]
    incr index
}
global_connect
detailed_placement
check_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -scenes SS > $build/reports/4_1_cts_clock.rpt
report_clock_latency -scenes SS >> $build/reports/4_1_cts_clock.rpt
report_clock_skew -hold -scenes FF >> $build/reports/4_1_cts_clock.rpt

save_stage 4_1_cts
