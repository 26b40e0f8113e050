# Partition budgets measured on the placed top: the time that the top uses
# outside each slice pin, by port group

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/views.tcl

load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set period [get_property [get_clocks clk] period]
set uncertainty 30.0

# An input of the slice is used up to the arrival at its pin. An output is
# used from its pin to the capturing flop's setup, which is the period less
# the uncertainty, the slice's own clock to output and the slack. The
# slice's SDC puts the uncertainty on its side of the boundary as well.
proc outside {pin} {
    global period uncertainty
    set arrival [get_property $pin arrival_max]
    if {[get_property $pin direction] eq "input"} {
        return $arrival
    }
    return [expr {$period - $uncertainty - $arrival - [get_property $pin slack_max]}]
}

set groups {
    "snippet beats" input {sn_tvalid sn_tdata* sn_tkeep* sn_tlast sn_poff*}
    "snippet ready" output {sn_tready}
    "commands" input {cmd_valid cmd_kind cmd_slot* cmd_first cmd_close cmd_ignore}
    "command ready" output {cmd_ready}
    "result ready" input {res_ready}
    "results" output {res_valid res_slot* res_sum* res_bytes*}
    "scan in" input {scan_in*}
    "scan out" output {scan_out*}
}

set report [open $build/reports/3_place_budgets.rpt w]
puts $report [format "%-16s %-7s %9s %9s %9s %9s %9s" group side slice0 slice1 slice2 slice3 worst]
foreach {group side patterns} $groups {
    set row [format "%-16s %-7s" $group $side]
    set worst 0.0
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        set used 0.0
        foreach pattern $patterns {
            foreach pin [get_pins $slice/$pattern] {
                set used [expr {max($used, [outside $pin])}]
            }
        }
        append row [format " %9.1f" $used]
        set worst [expr {max($worst, $used)}]
    }
    puts $report [format "%s %9.1f" $row $worst]
}
puts $report "\nps outside the slice at SS, ideal clocks, placement parasitics; period $period ps"
close $report
puts [exec cat $build/reports/3_place_budgets.rpt]
