# Stage reports: worst paths, a summary by corner, clocks, area and limits

proc report_stage {name} {
    set slow [lindex $::corners 0]
    set fast [lindex $::corners end]
    set reports $::build/reports
    report_checks -path_delay max -group_path_count 10 -scenes $slow -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/${name}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -scenes $fast -format full_clock_expanded > $reports/${name}_hold.rpt

    set summary [open $reports/${name}_summary.rpt w]
    foreach scene $::corners {
        puts $summary [format "%s: setup WNS %.2f TNS %.2f, hold WNS %.2f TNS %.2f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }

    # Fill and taps are left out of the count by threshold voltage.
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
        dict incr counts $vt
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts $summary [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
    close $summary

    report_clock_skew -scenes $slow >> $reports/${name}_summary.rpt
    report_clock_skew -hold -scenes $fast >> $reports/${name}_summary.rpt
    report_clock_latency -scenes $slow >> $reports/${name}_summary.rpt
    report_design_area >> $reports/${name}_summary.rpt
    report_cell_usage >> $reports/${name}_summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${name}_summary.rpt
}
