# Top scan chains: four core-clock chains and one ring-clock chain,
# stitched by location

source [file dirname [info script]]/../common/scan.tcl

# The flops are cut into one column for each chain, with equal counts. Each
# chain runs up the west half of its column and back down the east half in
# rows of band um, so both its ends lie at the south of the column, on the
# side of the scan pins. Chains invert at every flop, since SI takes the QN
# of the flop before.
proc stitch_columns {flops chains band} {
    set block [ord::get_db_block]
    set band [expr {round($band * [$block getDbUnitsPerMicron])}]
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set per_chain [expr {int(ceil([llength $placed] / double([llength $chains])))}]

    set index 0
    foreach chain $chains {
        set column [lrange $placed [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
        incr index
        set half [expr {[llength $column] / 2}]
        set order {}
        foreach side [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] \
                direction {-increasing -decreasing} {
            set rows {}
            foreach flop $side {
                dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
            }
            set turn 0
            foreach row [lsort -integer $direction [dict keys $rows]] {
                set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
                lappend order {*}[lsort -integer $sense -index 1 [dict get $rows $row]]
                incr turn
            }
        }
        link_chain $chain [lmap flop $order {lindex $flop 0}]
    }
}

# scan_in[chain] feeds the first SI, each QN the next SI, and the last QN
# takes over scan_out[chain] from the tie cell that held it in the RTL.
proc link_chain {chain flops} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net [$inst findITerm QN]]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lsearch -all [lmap iterm [$tied getITerms] {$iterm isInputSignal}] 1]
        if {[llength $loads] == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts "scan: chain $chain has [llength $flops] flops"
}

proc stitch_top {core_chains ring_chain band} {
    set block [ord::get_db_block]
    set ring {}
    foreach inst [all_registers -clock ring_clk -edge_triggered] {
        dict set ring [[sta::sta_to_db_inst $inst] getName] 1
    }
    set core_flops {}
    set ring_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        if {[dict exists $ring [$inst getName]]} {
            lappend ring_flops $inst
        } else {
            lappend core_flops $inst
        }
    }
    stitch_columns $core_flops $core_chains $band
    stitch_columns $ring_flops [list $ring_chain] $band
}

# Pipeline flops between the south edge's scan ports and the chains' ends at
# the slices' north pins and in the strip, which are too far apart for one
# cycle at the grade's period with the 400 ps outside the port. Each slice
# chain gets one on its way out (its way in has a flop in the RTL, since the
# slice's input pin is compared with the RTL), and each of the top's own
# chains one at each end. Each flop is placed above its port, halfway up to
# the chain's end, in the column channel that the wires run down, and the
# timing-driven placer moves it from there. It is a scan flop whose D and SI
# both take the chain, so it passes it in either mode, and, like every flop
# of the chains, it inverts.
proc pipeline_core_chains {master slices chains_per_slice top_chains} {
    set block [ord::get_db_block]
    set flop_master [[ord::get_db] findMaster $master]
    if {$flop_master eq "NULL"} {
        error "scan: no cell $master"
    }
    set index 0
    foreach slice $slices {
        set inst [$block findInst $slice]
        for {set chain 0} {$chain < $chains_per_slice} {incr chain} {
            set pin [$inst findITerm "scan_out\[$chain\]"]
            pipeline_flop $flop_master $pin $pin out $index
            incr index
        }
    }

    # The top's own chains: the port's net joins the chain's first or last
    # flop straight, since the stitch connected it so.
    foreach chain $top_chains {
        foreach side {in out} {
            set net [[$block findBTerm "scan_${side}\[$chain\]"] getNet]
            set end_pin [expr {$side eq "in" ? "SI" : "QN"}]
            set end ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq $end_pin} {
                    set end $iterm
                }
            }
            if {$end eq ""} {
                error "scan: scan_${side}\[$chain\] does not meet the end of its chain"
            }
            pipeline_flop $flop_master "" $end $side $chain
        }
    }
    global_connect
}

# The flop cuts the chain next to the slice's pin, or, with no pin given,
# next to the top's port, which keeps its own net. end is the far end of the
# wire, which sets the flop's height.
proc pipeline_flop {master pin end side index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_${side}\[$index\]"]
    set name "scan_pipe_${side}_$index"
    set flop [odb::dbInst_create $block $master $name]
    set cut [odb::dbNet_create $block "${name}_net"]
    if {$pin ne ""} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "scan: [[$pin getInst] getName]/[[$pin getMTerm] getName] has no net"
        }
        $pin disconnect
        $pin connect $cut
        set inner $cut
        set outer $net
    } else {
        set net [$port getNet]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $cut
        }
        set inner $cut
        set outer $net
    }
    if {$side eq "in"} {
        [$flop findITerm D] connect $outer
        [$flop findITerm SI] connect $outer
        [$flop findITerm QN] connect $inner
    } else {
        [$flop findITerm D] connect $inner
        [$flop findITerm SI] connect $inner
        [$flop findITerm QN] connect $outer
    }
    [$flop findITerm SE] connect [$block findNet scan_en]
    [$flop findITerm CLK] connect [[$block findBTerm clk] getNet]

    set to [$port getBBox]
    set x [$to xCenter]
    set y [expr {([[$end getBBox] yCenter] + [$to yCenter]) / 2}]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    puts [format "scan: pipeline flop %s at (%.2f, %.2f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
