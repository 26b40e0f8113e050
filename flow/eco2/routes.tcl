# Global routes of the ECO's sessions, which must end with no overflow

# The congestion report has a marker for each gcell edge over its capacity,
# with the tracks over it as its congestion. The router writes it only where
# routes crowd, so an empty one is laid down first.
proc congestion_markers {file} {
    if {![file exists $file]} {
        error "eco2: no congestion report $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set markers [regexp -all -line {^violation type} $text]
    set tracks 0
    set counted 0
    foreach {match over} [regexp -all -inline {congestion:(\d+)} $text] {
        incr tracks $over
        incr counted
    }
    if {$counted != $markers} {
        error "eco2: $file has $markers markers, of which $counted give their congestion"
    }
    return [list $markers $tracks]
}

# Closes the session. Overflow above the limit, in tracks over the router's
# adjusted capacity, stops the stage.
proc end_routes {file limit} {
    close [open $file w]
    global_route -end_incremental -congestion_report_file $file
    lassign [congestion_markers $file] markers tracks
    if {$tracks > $limit} {
        error "eco2: the global routes overflow $markers gcell edges by $tracks tracks ($file)"
    }
    if {$markers > 0} {
        puts "eco2: the global routes overflow $markers gcell edges by $tracks tracks, within the limit of $limit"
    } else {
        puts "eco2: the global routes have no overflow"
    }
}
