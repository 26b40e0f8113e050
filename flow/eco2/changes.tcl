# What each step of the ECO's repairs changes, by instance, for the ECO's
# own check

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc log_changes {channel before after class} {
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            puts $channel "$name added $class"
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $cell 0]} {
            puts $channel "$name resized $class"
        }
        if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
            puts $channel "$name moved $class"
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            puts $channel "$name removed $class"
        }
    }
}
