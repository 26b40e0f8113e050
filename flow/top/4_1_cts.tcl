# Clock trees of clk and ring_clk, with the memories on the register tree

set corners {SS FF}
source [file dirname [info script]]/../common/corners.tcl
source $flow_dir/common/hooks.tcl

read_lef $::env(SLICE_LEF)
foreach corner $corners {
    read_liberty -corner $corner [block_view $::env(SLICE_LIB) $corner]
}

load_stage 3_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Memories off the tree
# The tree builder puts macro clock pins on a tree of their own, which
# reaches them well before the flops. The memories leave clk here and join
# the register tree once it is built. The slices stay on clk, because the
# builder balances their clock pins against the insertion delay that their
# views give.
set memory_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $macro_masters} {
        dict lappend memory_pins [[$iterm getInst] getName] $iterm
    }
}
dict for {memory pins} $memory_pins {
    foreach iterm $pins {
        $iterm disconnect
    }
}

# Trees
# Clock wires are priced as M5, where the trunks run, and not at the
# platform's mean over all layers. The slew aim at SS leaves room under the
# 60 ps that sign-off allows at typical. The tool's hook turns the bounds
# into options of its tree builder.
set_wire_rc -clock -layer M5
set clock_max_skew 30
set clock_max_slew 60
set clock_tree_options {}
flow_hook clock_tree
set clock_buffers [lmap drive {4 6f 8 12 16f} {string cat BUFx$drive _ASAP7_75t_L}]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers {*}$clock_tree_options

# Memories on the register tree
# Each memory clock pin loads 25 fF, as much as a leaf net of flops, so each
# memory gets a buffer of its own. It is fed from the net that drives the
# leaf buffer nearest to the memory, which puts it one stage above the flops
# of that leaf and brings it close to their arrival. The walk keeps to the
# buffers of the tree, so that no memory is fed behind a clock gate.
proc pin_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return [$iterm getNet]
        }
    }
}

set tree_masters [concat $clock_buffers BUFx16f_ASAP7_75t_L]
set registers {}
foreach register [all_registers -clock clk -edge_triggered] {
    dict set registers [get_full_name $register] 1
}
set leaf_buffers {}
set nets [list $clock_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_register 0
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[[$inst getMaster] getName] in $tree_masters} {
            lappend nets [pin_net $inst out]
        } elseif {[dict exists $registers [$inst getName]]} {
            set drives_register 1
        }
    }
    if {$drives_register && $driver ne ""} {
        lappend leaf_buffers $driver
    }
}

set memory_buffer BUFx12f_ASAP7_75t_L
set memory_clock_pins {}
set index 0
dict for {memory pins} $memory_pins {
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
    set feed [pin_net $nearest in]
    foreach iterm $pins {
        $iterm connect $feed
    }
    set loads [get_pins [lmap iterm $pins {string cat $memory / [[$iterm getMTerm] getName]}]]
    lappend memory_clock_pins {*}$loads
    insert_buffer -buffer_cell $memory_buffer -load_pins $loads \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index
    puts "cts: $memory from [$feed getName] beside [$nearest getName]"
    incr index
}
global_connect
detailed_placement
check_placement

save_stage 4_1_cts

# Reports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build/reports
report_clock_skew -include_internal_latency -scenes SS > $reports/4_1_cts_clock.rpt
report_clock_skew -include_internal_latency -hold -scenes FF >> $reports/4_1_cts_clock.rpt
report_clock_latency -include_internal_latency -scenes SS >> $reports/4_1_cts_clock.rpt

# Rising-edge arrival at the slices and memories against the mean over the
# top's own registers, at SS. A slice's pin is due earlier than the mean by
# the insertion delay of its view.
set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match u_slice* [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set mean [expr {$total / $count}]
set report [open $reports/4_1_cts_clock.rpt a]
puts $report [format "\nclk at SS: %d register clock pins, mean arrival %.1f ps" $count $mean]
puts $report [format "%-36s %9s %9s" pin arrival "to mean"]
foreach pin [concat [get_pins u_slice*/clk] $memory_clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%-36s %9.1f %9.1f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
}
close $report
