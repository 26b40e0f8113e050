# Scan insertion on the database: flop swap and stitching by location

# Every DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive. Both
# have only QN, so the functional wiring stays as it is. Flops whose name
# matches one of the skip patterns (first synchronizer stages) stay plain.
proc scan_swap {skip_patterns} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> edge drive suffix]} {
            continue
        }
        set skip 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue

        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        $scan_flop setOrient $orient
        $scan_flop setLocation $x $y
        $scan_flop setPlacementStatus $status
        incr swapped
    }
    return $swapped
}

# Net on an output pin, made if the pin has none.
proc scan_output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# The scan flops are cut into one column for each chain, with equal counts.
# Each chain runs down the west half of its column and back up the east
# half in rows of band um, so both its ends lie at the north edge where
# scan_in and scan_out are. Chains invert at every flop, since SI takes the
# QN of the flop before.
proc scan_stitch {chain_count band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set band [expr {round($band * $dbu)}]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * [llength $flops] / $chain_count}]
        set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
        set column [lrange $flops $first $last]
        set half [expr {[llength $column] / 2}]
        set down [lrange $column 0 [expr {$half - 1}]]
        set up [lrange $column $half end]

        set order {}
        foreach {side direction} [list $down -decreasing $up -increasing] {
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

        set port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port connect $previous
        }
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net [$inst findITerm QN]]
        }

        # The RTL ties scan_out low, and the tie goes once nothing else
        # reads it.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set readers [lsearch -all [lmap iterm [$tied getITerms] {$iterm isInputSignal}] 1]
            if {[llength $readers] == 0} {
                foreach iterm [$tied getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
        puts "scan: chain $chain has [llength $order] flops"
    }
}
