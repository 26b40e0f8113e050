# Checks that stop the flow: constraints, macros and supplies

# Endpoints that the timer leaves unconstrained, as check_setup lists them
# (constant pins are not among them).
proc check_unconstrained {} {
    with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
    set missing {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            lappend missing $pin
        }
    }
    return $missing
}

# Each macro is placed and fixed inside the core, on the manufacturing grid,
# in an allowed orientation, and overlaps no other macro.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                    && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $faults
}

# Every supply pin of every instance is on a supply net of its kind. The
# grid nets must also be one connected piece, which holds only for legal
# cells on their rails.
proc check_supplies {grid_nets} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    foreach net $grid_nets {
        if {[catch {check_power_grid -net $net} connected] || !$connected} {
            lappend faults "$net is not one connected grid"
        }
    }
    return $faults
}

proc check_flow_rules {grid_nets} {
    set faults {}
    foreach query $::sdc_unmatched {
        lappend faults "constraint matches nothing: $query"
    }
    foreach pin [check_unconstrained] {
        lappend faults "unconstrained endpoint: $pin"
    }
    lappend faults {*}[check_macros $::macro_orientations]
    lappend faults {*}[check_supplies $grid_nets]
    if {[llength $faults]} {
        set kinds {}
        foreach fault $faults {
            dict incr kinds [regsub -all {\[[0-9]+\]} $fault {[*]}]
        }
        foreach kind [lrange [dict keys $kinds] 0 49] {
            puts "check: $kind ([dict get $kinds $kind])"
        }
        error "flow checks: [llength $faults] faults"
    }
    puts "check: constraints, macros and supplies are clean"
}
