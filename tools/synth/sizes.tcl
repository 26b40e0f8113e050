# Cells by module and instance, from a synthesis that keeps the hierarchy.
# The words are the top, then the modules that stay black boxes.

source [file dirname [info script]]/common.tcl

set top [lindex $argv 0]
set boxes {}
foreach module [lrange $argv 1 end] {
    lappend boxes -blackbox $module
}

# Every module keeps its borders, so nothing is optimized across them and
# the total comes out a little above that of the flat product netlist.
set_keep_hierarchy -all

read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design $top

# Instances of kept modules are gone from the queries after synthesis, so
# their modules are taken here.
set module_of() $top
foreach instance [get_cells -hierarchical -filter "is_hierarchical==true" *] {
    set module_of([get_full_name $instance]) [get_property $instance ref_name]
}

set scan_enable free
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results
report_cell_usage > $::env(SYNTH_OUT)/cells.rpt
write_netlist $::env(SYNTH_OUT)/$top.v

# Own cells of each instance
foreach instance [array names module_of] {
    set own($instance) {0 0 0.0 0}
}
foreach register [all_registers -cells] {
    set is_register([get_full_name $register]) 1
}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set instance [file dirname $name]
    if {$instance eq "."} {
        set instance ""
    }
    if {![info exists module_of($instance)]} {
        error "sizes: $name lies in no known instance"
    }
    lassign $own($instance) cells registers area macros
    if {[get_property $cell is_macro]} {
        incr macros
    } else {
        incr cells
        incr registers [info exists is_register($name)]
        set area [expr {$area + [get_property $cell area]}]
    }
    set own($instance) [list $cells $registers $area $macros]
}

# Totals by module
set total {0 0 0.0 0}
foreach instance [array names own] {
    set module $module_of($instance)
    if {![info exists by_module($module)]} {
        set by_module($module) {0 0 0 0.0 0}
    }
    lassign $own($instance) own_cells own_registers own_area own_macros
    lassign $by_module($module) count cells registers area macros
    set by_module($module) [list [incr count] [incr cells $own_cells] [incr registers $own_registers] \
        [expr {$area + $own_area}] [incr macros $own_macros]]
    lassign $total cells registers area macros
    set total [list [incr cells $own_cells] [incr registers $own_registers] \
        [expr {$area + $own_area}] [incr macros $own_macros]]
}
lassign $total total_cells total_registers total_area total_macros

# Cells of each instance with all below it
foreach parent [array names own] {
    set below($parent) 0
    foreach instance [array names own] {
        if {$parent eq "" || $parent eq $instance || [string first "$parent/" $instance] == 0} {
            incr below($parent) [lindex $own($instance) 0]
        }
    }
}

set report [open $::env(SIZES_REPORT) w]
puts $report "Cells of $top by module, with every module kept"
puts $report "Cells and area are standard cells, macros are counted apart.\n"
puts $report [format "%-22s %9s %8s %9s %10s %6s %7s" module instances cells registers area_um2 macros share]
set rows {}
foreach module [array names by_module] {
    lappend rows [list $module {*}$by_module($module)]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
    lassign $row module count cells registers area macros
    puts $report [format "%-22s %9d %8d %9d %10.1f %6d %6.1f%%" $module $count $cells $registers $area \
        $macros [expr {100.0 * $cells / $total_cells}]]
}
puts $report [format "%-22s %9s %8d %9d %10.1f %6d %6.1f%%\n" total "" $total_cells $total_registers \
    $total_area $total_macros 100.0]

puts $report [format "%-44s %-16s %8s %9s %10s %6s %8s" instance module cells registers area_um2 macros subtree]
foreach instance [lsort [array names own]] {
    lassign $own($instance) cells registers area macros
    set label [expr {$instance eq "" ? "(top)" : $instance}]
    puts $report [format "%-44s %-16s %8d %9d %10.1f %6d %8d" $label $module_of($instance) $cells $registers \
        $area $macros $below($instance)]
}
close $report

puts "sizes: $top $total_cells cells, $total_registers registers, area [format %.1f $total_area], $total_macros macros"
