# The change's own paths: the slot read into info_time, info_time into the
# export queue's bits 215:176 and the ID read into the ring's output bits

proc report_eco2_paths {name} {
    set slow [lindex $::corners 0]
    set fast [lindex $::corners end]
    set read_ends {}
    set queue_ends {}
    for {set bit 0} {$bit < 40} {incr bit} {
        lappend read_ends [get_pins "u_lookup.u_slots.info_time\[$bit\]\$_DFF_P_/D"]
        lappend queue_ends [get_pins "u_export.u_queue.u_macro/wd_in\[[expr {176 + $bit}]\]"]
    }
    set ring_ends [list [get_pins {u_ring.ring_out_data[0]$_DFF_P_/D}] [get_pins {u_ring.ring_out_data[1]$_DFF_P_/D}]]

    set report [open $::build/reports/${name}_eco2_paths.rpt w]
    foreach {label ends} [list "slot read into info_time" $read_ends "info_time into the queue" $queue_ends \
            "ID read into the ring output" $ring_ends] {
        set setup [tcl::mathfunc::min {*}[lmap pin $ends {get_property $pin slack_max}]]
        set hold [tcl::mathfunc::min {*}[lmap pin $ends {get_property $pin slack_min}]]
        puts $report [format "%-30s %2d ends  setup %.1f ps  hold %.1f ps" $label [llength $ends] $setup $hold]
        puts [format "eco2: %s, worst setup %.1f ps, hold %.1f ps" $label $setup $hold]
    }
    close $report
    set file $::build/reports/${name}_eco2_paths.rpt
    foreach ends [list $read_ends $queue_ends $ring_ends] {
        report_checks -path_delay max -to $ends -scenes $slow -format full_clock_expanded -fields {slew cap fanout} >> $file
        report_checks -path_delay min -to $ends -scenes $fast -format full_clock_expanded >> $file
    }
}

# Clock slew of the new clock nets and the leaves that feed them, the
# slowest corner's (SS), against the kit's 60 ps
proc report_eco2_clock_slew {name} {
    set report [open $::build/reports/${name}_clock_slew.rpt w]
    set edit_clock [open $::build/reports/eco2_1_edit_clock.txt]
    set worst 0.0
    foreach line [split [string trim [read $edit_clock]] \n] {
        lassign $line leaf buffer sinks
        set clock_net "eco2_clknet_[string range $buffer [string length eco2_clkbuf_] end]"
        foreach {kind pins} [list leaf [get_pins -of_objects [get_nets $leaf]] sinks [get_pins -of_objects [get_nets $clock_net]]] {
            set slew 0.0
            foreach pin $pins {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            set worst [expr {max($worst, $slew)}]
            puts $report [format "%-32s %-5s %3d pins  slew %.1f ps" [expr {$kind eq "leaf" ? $leaf : $clock_net}] $kind [llength $pins] $slew]
        }
    }
    close $edit_clock
    puts $report [format "worst %.1f ps" $worst]
    close $report
    puts [format "eco2: worst clock slew of the new clock nets and their leaves at SS %.1f ps (%s)" $worst $name]
}
