# Stage frame: every stage script sources this first

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
set flow_dir [file dirname [file dirname [info script]]]

source $flow_dir/$::env(FLOW_LEVEL)/settings.tcl
# A grade's settings file, named by the make include, changes some of them.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
source $flow_dir/common/platform.tcl
set_thread_count $::env(FLOW_THREADS)

# Object queries that find nothing while the constraints are read are
# collected, so that a stale name in the SDC stops the flow.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set sdc_unmatched {}
foreach query $sdc_queries {
    rename $query sdc_query_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list sdc_query_QUERY {*}$args]]
        if {[info exists ::sdc_reading] && $::sdc_reading && [llength $found] == 0 && "-quiet" ni $args} {
            lappend ::sdc_unmatched "QUERY $args"
        }
        return $found
    }]
}

proc read_constraints {} {
    global scan_enable
    set scan_enable free
    set ::sdc_reading 1
    read_sdc $::env(FLOW_SDC)
    set ::sdc_reading 0
}

proc load_stage {name} {
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
