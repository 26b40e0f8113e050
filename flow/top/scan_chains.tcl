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

# A pipeline flop on each slice chain's way to its top port, placed above
# the port halfway up to the slice's pin, in the column channel that the
# wire runs down, to split the wire. It is a scan flop
# whose D and SI both take the slice's output, so it passes the chain in
# either mode, and, like every flop of the chains, it inverts. It drives
# the net that the slice's pin drove, port buffer and all.
proc pipeline_slice_chains {master slices chains_per_slice} {
    set block [ord::get_db_block]
    set flop_master [[ord::get_db] findMaster $master]
    if {$flop_master eq "NULL"} {
        error "scan: no cell $master"
    }
    set clock [[$block findBTerm clk] getNet]
    set scan_enable [$block findNet scan_en]
    set index 0
    foreach slice $slices {
        set inst [$block findInst $slice]
        for {set chain 0} {$chain < $chains_per_slice} {incr chain} {
            set pin [$inst findITerm "scan_out\[$chain\]"]
            set port [$block findBTerm "scan_out\[$index\]"]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                error "scan: $slice/scan_out\[$chain\] has no net"
            }
            set flop [odb::dbInst_create $block $flop_master "scan_pipe_$index"]
            set input [odb::dbNet_create $block "scan_pipe_${index}_d"]
            $pin disconnect
            $pin connect $input
            [$flop findITerm D] connect $input
            [$flop findITerm SI] connect $input
            [$flop findITerm QN] connect $net
            [$flop findITerm SE] connect $scan_enable
            [$flop findITerm CLK] connect $clock
            set from [$pin getBBox]
            set to [$port getBBox]
            set x [$to xCenter]
            set y [expr {([$from yCenter] + [$to yCenter]) / 2}]
            $flop setLocation $x $y
            $flop setPlacementStatus PLACED
            puts [format "scan: pipeline flop scan_pipe_%d at (%.2f, %.2f) um" $index \
                [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
            incr index
        }
    }
    global_connect
}
