# Flat timing of ffx_top with every slice copy from its own netlist and parasitics, one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report [open $::env(FLAT_REPORT) w]
set problems {}

proc say {text} {
    puts $::report $text
}

proc section {title} {
    say "\n== $title"
}

proc problem {reason text} {
    lappend ::problems $reason
    say "FAIL $reason: $text"
    puts "flat_timing: $::mode $::corner: $reason: $text"
}

# Slack of the worst path that the options select, in ps, or "-" if none
proc worst_path_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return -
    }
    format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

section Inputs
say "mode $mode, corner $corner"
foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF} {
    say [format "%-19s %s" $name $::env($name)]
}

# Views of the corner
# The memories have one typical view, which is read at every corner. The
# slice has no view here: it comes from its netlist.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/top/settings.tcl
set kit $::env(FLOW_HOME)/platforms/asap7
set nldm $kit/lib/NLDM
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macro_masters {
    read_liberty $nldm/$macro.lib
}
say "memories at their typical view: $macro_masters"

# Netlists
# The hierarchy is kept, so that each slice copy is an instance that its
# SPEF can be read under.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
if {[catch {link_design -hier ffx_top} message]} {
    problem link "ffx_top does not link: $message"
    exit 1
}

# Linking makes each copy a module of its own (ffx_slice_u_slice1 and so on).
set slices [lsort [lmap cell [get_cells -filter "ref_name =~ ffx_slice*" *] {get_full_name $cell}]]
foreach slice $slices {
    set leaves [llength [get_cells $slice/*]]
    say "$slice: $leaves cells from the slice's netlist"
    if {$leaves == 0} {
        problem link "$slice has no cells"
    }
}
if {[llength $slices] == 0} {
    problem link "no instance of ffx_slice"
}

# Parasitics
# Each slice copy takes the slice's SPEF under its own path. FLAT_SPEF_COPIES
# can leave copies out, so that a missing one is seen to fail.
section Parasitics
set annotated $slices
if {[info exists ::env(FLAT_SPEF_COPIES)]} {
    set annotated $::env(FLAT_SPEF_COPIES)
}
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $annotated {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
say "top SPEF read once, slice SPEF read for: $annotated"

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set stated {}
set listed [dict create unannotated {} partial {}]
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set kind unannotated
        dict set stated $kind $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set kind partial
        dict set stated $kind $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [info exists kind]} {
        dict lappend listed $kind $name
    } elseif {[string trim $line] ne ""} {
        problem parasitics "unexpected line in the annotation report: $line"
    }
}
foreach kind {unannotated partial} {
    if {![dict exists $stated $kind] || [dict get $stated $kind] != [llength [dict get $listed $kind]]} {
        problem parasitics "the annotation report does not list its $kind drivers"
    }
}

# A driver whose output has no net, or a net without loads, has no wire to
# extract. Every other driver without parasitics fails the check.
proc leaf_loads {net} {
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

set unconnected 0
set unloaded 0
set missing 0
say [format "%-44s %s" "driver without parasitics" "why it has none"]
foreach name [dict get $listed unannotated] {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$driver eq ""} {
        say [format "%-44s %s" $name "MISSING, driver not found by name"]
        incr missing
    } elseif {$net eq ""} {
        say [format "%-44s %s" $name "output not connected"]
        incr unconnected
    } elseif {[leaf_loads $net] == 0} {
        say [format "%-44s %s" $name "net [get_full_name $net] has no loads"]
        incr unloaded
    } else {
        say [format "%-44s %s" $name "MISSING, [leaf_loads $net] loads"]
        incr missing
    }
}
foreach name [dict get $listed partial] {
    say [format "%-44s %s" $name "MISSING in part"]
    incr missing
}
set unannotated [expr {$unconnected + $unloaded + $missing}]
say "drivers without parasitics: $unannotated ($unconnected outputs not connected, $unloaded nets without loads, $missing missing)"
if {$missing > 0} {
    problem parasitics "$missing driven nets with loads have no parasitics or only part of them"
}

# Constraints
# The clock trees are built, so the SDC's helper counts the port budgets
# from a register clock pin at the mean clock arrival of the registers it
# finds. In the top's own run the slices are macros and their registers are
# hidden from it, so they are hidden here too while the SDC is read. With
# them the reference moves 25 to 40 ps later and the top's ports are timed
# against other budgets than at sign-off.
section Constraints
rename all_registers all_registers_of_design
proc all_registers {args} {
    lmap register [all_registers_of_design {*}$args] {
        if {[string match u_slice* [get_full_name $register]]} continue
        set register
    }
}
set ::clock_tree_built 1
set sdc_problems 0
if {[catch {with_output_to_variable sdc_text {read_sdc $::env(FLAT_SDC)}} message]} {
    problem sdc "read_sdc stopped: $message"
    incr sdc_problems
    set sdc_text ""
}
set budget_reference [at_mean_arrival clk]
rename all_registers {}
rename all_registers_of_design all_registers
set_propagated_clock [all_clocks]

# The helper makes the first timing update, so the timer's warnings about
# parasitics come out here too. They count against the parasitics. Every
# other warning means an SDC line that did not apply as written.
foreach line [split $sdc_text "\n"] {
    if {![regexp {^\[(WARNING|ERROR)} $line]} continue
    if {[regexp -nocase {parasitic|\.spef} $line]} {
        problem parasitics $line
    } else {
        problem sdc $line
        incr sdc_problems
    }
}
say "SDC lines that failed to apply: $sdc_problems"
say "clocks: [lmap clock [all_clocks] {get_full_name $clock}]"

if {[llength $budget_reference] == 4} {
    set reference [lindex $budget_reference end]
    say [format "clk port budgets count from %s, clock arrival %.1f ps" [get_full_name $reference] \
        [get_property $reference arrival_max_rise]]
}
set total [dict create top 0.0 slices 0.0]
set count [dict create top 0 slices 0]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set part [expr {[string match u_slice* [get_full_name $pin]] ? "slices" : "top"}]
    dict set total $part [expr {[dict get $total $part] + [get_property $pin arrival_max_rise]}]
    dict incr count $part
}
foreach part {top slices} {
    if {[dict get $count $part]} {
        say [format "clk register pins of the %s: %d, mean arrival %.1f ps" $part [dict get $count $part] \
            [expr {[dict get $total $part] / [dict get $count $part]}]]
    }
}

# Slack
section Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_ends [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_ends [sta::endpoint_violation_count min]
say [format "setup WNS %.2f ps, TNS %.2f ps, %d violating endpoints" $setup_wns $setup_tns $setup_ends]
say [format "hold  WNS %.2f ps, TNS %.2f ps, %d violating endpoints" $hold_wns $hold_tns $hold_ends]
if {$setup_wns < 0} {
    problem setup [format "WNS %.2f ps on %d endpoints" $setup_wns $setup_ends]
}
if {$hold_wns < 0} {
    problem hold [format "WNS %.2f ps on %d endpoints" $hold_wns $hold_ends]
}

# Ports of the top
set port_slack {}
foreach {label direction} {inputs -from outputs -to} {
    set ports [expr {$direction eq "-from" ? [all_inputs] : [all_outputs]}]
    foreach delay {max min} {
        dict set port_slack $label $delay [worst_path_slack $direction $ports -path_delay $delay]
    }
}
say [format "top ports: inputs setup %s hold %s ps, outputs setup %s hold %s ps" \
    [dict get $port_slack inputs max] [dict get $port_slack inputs min] \
    [dict get $port_slack outputs max] [dict get $port_slack outputs min]]

# Port groups of the top, as its SDC budgets them
set top_port_groups {
    "channel inputs" {ch*_tvalid ch*_tdata* ch*_tkeep* ch*_tlast ch*_tuser*}
    "channel ready"  {ch*_tready}
    "export ready"   {ex_tready}
    "export"         {ex_tvalid ex_tdata* ex_tlast}
    "ring in"        {ring_in_*}
    "ring out"       {ring_out_*}
    "scan in"        {scan_en scan_in*}
    "scan out"       {scan_out*}
}
say [format "%-15s %-4s %5s %10s %10s" "top port group" side ports "setup ps" "hold ps"]
foreach {group patterns} $top_port_groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        problem ports "the top has no ports $patterns"
        continue
    }
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "in" : "out"}]
    set direction [expr {$side eq "in" ? "-from" : "-to"}]
    say [format "%-15s %-4s %5d %10s %10s" $group $side [llength $ports] \
        [worst_path_slack $direction $ports -path_delay max] [worst_path_slack $direction $ports -path_delay min]]
}

# Register to register, which the reference of the port budgets leaves alone
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
say [format "register to register: setup %s hold %s ps" \
    [worst_path_slack -from $launch -to $capture -path_delay max] \
    [worst_path_slack -from $launch -to $capture -path_delay min]]

# Slice boundaries
# Worst setup and hold slack of the paths through each group of slice pins,
# grouped as the slice's port budgets are.
section "Slice boundaries"
set port_groups {
    "beats in"      {sn_tvalid sn_tdata* sn_tkeep* sn_tlast sn_poff*}
    "beats ready"   {sn_tready}
    "commands in"   {cmd_valid cmd_kind cmd_slot* cmd_first cmd_close cmd_ignore}
    "command ready" {cmd_ready}
    "result ready"  {res_ready}
    "results out"   {res_valid res_slot* res_sum* res_bytes*}
    "scan in"       {scan_en scan_in*}
    "scan out"      {scan_out*}
    "reset"         {rst_n}
}
set boundary_pins {}
say [format "%-10s %-14s %10s %10s" slice group "setup ps" "hold ps"]
foreach slice $slices {
    foreach {group patterns} $port_groups {
        set pins [get_pins -quiet [lmap pattern $patterns {string cat $slice / $pattern}]]
        if {[llength $pins] == 0} {
            problem boundary "$slice has no pins $patterns"
            continue
        }
        lappend boundary_pins {*}$pins
        say [format "%-10s %-14s %10s %10s" $slice $group \
            [worst_path_slack -through $pins -path_delay max] [worst_path_slack -through $pins -path_delay min]]
    }
}

# Slice port budgets
# Informative only: the sign-off of each level holds its own side, so a
# group over budget does not fail the check.
section "Slice port budgets"

# [[timing.port]] entries of the slice's sign-off configuration
proc read_port_budgets {file} {
    set entries {}
    set in_port 0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        set line [string trim [regsub {#.*} $line ""]]
        if {[string match {\[*} $line]} {
            if {$in_port} {
                lappend entries $entry
            }
            set in_port [expr {$line eq {[[timing.port]]}}]
            set entry {}
        } elseif {$in_port && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            dict set entry $key [string map {\" "" , " " \[ "" \] ""} $value]
        }
    }
    close $channel
    if {$in_port} {
        lappend entries $entry
    }
    return $entries
}

# Budget of a port in ps, or "" if it has none. The first entry that has
# the key and matches the port binds, as in the sign-off.
proc port_budget {entries port key} {
    foreach entry $entries {
        if {[dict exists $entry $key] && [string match [dict get $entry name] $port]} {
            return [expr {[lindex [dict get $entry $key] 1] * 1000.0}]
        }
    }
    return ""
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e30}
}

if {$mode ne "func"} {
    say "measured in func mode only"
} else {
    say "Each copy counts from the mean clock arrival at its own flops, midway between early and late, because\
        that is the reference from which the slice's SDC helper counts its budgets on the slice's own layout."
    say "inputs: latest arrival at the pin less the reference"
    say "outputs: period less setup uncertainty less (required time at the pin less the reference)"
    # A grade's slice has budgets of its own, named in FLAT_BUDGETS.
    set budget_file signoff/ffx_slice.toml
    if {[info exists ::env(FLAT_BUDGETS)]} {
        set budget_file $::env(FLAT_BUDGETS)
    }
    if {[catch {read_port_budgets $root/$budget_file} budget_entries]} {
        problem budgets "$budget_file not read: $budget_entries"
        set budget_entries {}
    }
    set period [get_property [get_clocks clk] period]
    say [format "clk period %.1f ps, budgets from %s" $period $budget_file]

    # Reference of each copy
    # The flops are chosen as the helper chooses them: rising edge of clk,
    # macros and clock gates left out.
    set arrivals [dict create]
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set slice [lindex [split [get_full_name $pin] /] 0]
        if {$slice ni $slices} continue
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        dict lappend arrivals $slice [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    say [format "%-10s %6s %13s" copy flops "reference ps"]
    set reference [dict create]
    foreach slice $slices {
        if {![dict exists $arrivals $slice]} {
            problem budgets "$slice has no flops on clk to count its budgets from"
            continue
        }
        set times [dict get $arrivals $slice]
        dict set reference $slice [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        say [format "%-10s %6d %13.1f" $slice [llength $times] [dict get $reference $slice]]
    }

    # Time used outside each pin
    # The setup uncertainty comes off an output's figure, because the
    # slice's SDC counts it on its own side as well. It is read from the
    # worst path through the pin.
    set untimed {}
    set rows {}
    foreach {group patterns} [dict remove $port_groups reset] {
        set timed 0
        set total 0
        set worst {}
        set row {}
        foreach slice $slices {
            set pins [get_pins -quiet [lmap pattern $patterns {string cat $slice / $pattern}]]
            incr total [llength $pins]
            dict set row $slice -
            if {[llength $pins] == 0} {
                problem budgets "$slice has no pins $patterns"
                continue
            }
            if {![dict exists $reference $slice]} continue
            set base [dict get $reference $slice]
            set least {}
            foreach pin $pins {
                set name [get_full_name $pin]
                set port [regsub {\[\d+\]$} [lindex [split $name /] end] ""]
                set used ""
                if {[get_property $pin direction] eq "input"} {
                    set side in
                    set budget [port_budget $budget_entries $port input_ns]
                    set arrival [get_property $pin arrival_max]
                    if {[finite $arrival]} {
                        set used [expr {$arrival - $base}]
                    }
                } else {
                    set side out
                    set budget [port_budget $budget_entries $port output_ns]
                    set required [get_property $pin required_max]
                    set end [lindex [find_timing_paths -through $pin -path_delay max] 0]
                    if {[finite $required] && $end ne ""} {
                        set uncertainty [sta::time_sta_ui [expr {[$end target_clk_time] + [$end target_clk_delay] \
                            + [$end check_crpr] - [$end margin] - [$end required]}]]
                        set used [expr {$period - $uncertainty - ($required - $base)}]
                    }
                }
                if {$budget eq ""} {
                    problem budgets "$name has no $side budget in $budget_file"
                    continue
                }
                if {$used eq ""} {
                    lappend untimed $name
                    continue
                }
                incr timed
                set margin [expr {$budget - $used}]
                if {$least eq "" || $margin < [lindex $least 2]} {
                    set least [list $used $budget $margin $side]
                }
            }
            if {$least eq ""} {
                problem budgets "$slice $group: no pin has a timed path, so the time used cannot be computed"
                continue
            }
            dict set row $slice [format %.1f [lindex $least 0]]
            if {$worst eq "" || [lindex $least 2] < [lindex $worst 3]} {
                set worst [list $slice {*}$least]
            }
        }
        lappend rows $group $timed $total $row $worst
    }

    set header [format "%-4s %-14s %-11s" side group "timed pins"]
    foreach slice $slices {
        append header [format " %9s" $slice]
    }
    say [format "%s  %-10s %8s %10s %10s" $header "worst copy" "used ps" "budget ps" "margin ps"]
    foreach {group timed total row worst} $rows {
        set line [format "%-4s %-14s %-11s" [expr {$worst eq "" ? "-" : [lindex $worst 4]}] $group "$timed of $total"]
        foreach slice $slices {
            append line [format " %9s" [dict get $row $slice]]
        }
        if {$worst eq ""} {
            say [format "%s  %-10s %8s %10s %10s" $line - - - -]
        } else {
            lassign $worst slice used budget margin
            say [format "%s  %-10s %8.1f %10.1f %10.1f" $line $slice $used $budget $margin]
        }
    }
    say "pins without a timed path, left out: [expr {[llength $untimed] ? $untimed : "none"}]"
}

section "Worst setup paths across slice boundaries"
with_output_to_variable paths {
    report_checks -through $boundary_pins -path_delay max -group_path_count 3 -format full_clock_expanded
}
say $paths

section "Worst hold paths across slice boundaries"
with_output_to_variable paths {
    report_checks -through $boundary_pins -path_delay min -group_path_count 3 -format full_clock_expanded
}
say $paths

section "Worst register to register paths"
with_output_to_variable paths {
    report_checks -from $launch -to $capture -path_delay max -group_path_count 2 -format full_clock_expanded
    report_checks -from $launch -to $capture -path_delay min -group_path_count 2 -format full_clock_expanded
}
say $paths

section "Worst setup paths"
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
}
say $paths

section "Worst hold paths"
with_output_to_variable paths {
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
}
say $paths

# Result
section Result
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set reasons [expr {[llength $problems] ? [join [lsort -unique $problems] ,] : "none"}]
say [format "result mode %s corner %s setup_wns %.2f setup_tns %.2f setup_ends %d hold_wns %.2f hold_tns %.2f hold_ends %d unannotated %d unconnected %d unloaded %d missing %d sdc_problems %d reasons %s verdict %s" \
    $mode $corner $setup_wns $setup_tns $setup_ends $hold_wns $hold_tns $hold_ends $unannotated $unconnected $unloaded $missing $sdc_problems $reasons $verdict]
close $report
puts [format "flat_timing: %s %s setup WNS %.2f ps, hold WNS %.2f ps, %d drivers without parasitics (%d missing): %s" \
    $mode $corner $setup_wns $hold_wns $unannotated $missing $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
