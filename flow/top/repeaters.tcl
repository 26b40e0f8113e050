# Repeaters in the channel between the slice rows

# Every data net of a south-row slice gets a buffer in the rows' channel,
# just north of its pin. The net's long part then runs straight north on M7
# over the north row to the strip, as the floorplan intends, instead of
# being led round through the column channel where repair can place cells.
# The buffers are kept out of later repair, which would take them out again.
proc channel_repeaters {slices patterns master rows} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $master]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set made {}
    foreach name $slices {
        set slice [$block findInst $name]
        set step 0
        foreach iterm [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} [$slice getITerms]] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set wanted 0
            foreach pattern $patterns {
                if {[string match $pattern $pin]} {
                    set wanted 1
                }
            }
            if {$net eq "NULL" || !$wanted} continue

            set label [regsub -all {[][]} "${name}_$pin" _]
            set repeater [odb::dbInst_create $block $buffer channel_repeater_$label]
            set inner [odb::dbNet_create $block channel_net_$label]
            $iterm disconnect
            $iterm connect $inner
            if {[$iterm isInputSignal]} {
                [$repeater findITerm A] connect $net
                [$repeater findITerm Y] connect $inner
            } else {
                [$repeater findITerm A] connect $inner
                [$repeater findITerm Y] connect $net
            }

            # The buffers take turns over a few rows so that neighbours do
            # not overlap before legalization.
            set row [lindex $rows [expr {$step % [llength $rows]}]]
            set x [expr {([lindex [$iterm getAvgXY] 1] / $site_width) * $site_width}]
            $repeater setOrient [$row getOrient]
            $repeater setLocation $x [lindex [$row getOrigin] 1]
            $repeater setPlacementStatus PLACED
            lappend made channel_repeater_$label
            incr step
        }
    }
    return $made
}

# The first rows of the channel above the south row, past the halo.
proc channel_rows {slice count} {
    set block [ord::get_db_block]
    set edge [[[$block findInst $slice] getBBox] yMax]
    set found {}
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$y >= $edge} {
            dict set found $y $row
        }
    }
    set rows {}
    foreach y [lrange [lsort -integer [dict keys $found]] 0 [expr {$count - 1}]] {
        lappend rows [dict get $found $y]
    }
    return $rows
}
