# Threshold-voltage share of a final layout's cells, and the slice's pin layers

set root [file dirname [file dirname [file normalize [info script]]]]
set masters {}
foreach level {slice top} {
    source $root/flow/$level/settings.tcl
    lappend masters {*}$macro_masters
}

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [lsort -unique $masters] {
    read_lef $kit/lef/$macro.lef
}
if {[info exists ::env(CHECK_SLICE_LEF)]} {
    read_lef $::env(CHECK_SLICE_LEF)
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set design [$block getName]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "check_cells: $text"
}

# Threshold voltage
# Judged on logic cells. Fill, decap and tap cells carry no logic, and
# macros have no threshold voltage of their own.
set slvt_max 0.35
set vt_names {L LVT R RVT SL SLVT}
set logic {L 0 R 0 SL 0}
set every {L 0 R 0 SL 0}
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr every $vt
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || [string match DECAP* [$master getName]]} {
        continue
    }
    dict incr logic $vt
}
foreach master [lsort -unique $unknown] {
    fault "cannot tell the threshold voltage of $master"
}

foreach {label counts} [list "logic cells" $logic "all standard cells with fill, decap and taps" $every] {
    set total [::tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {$total ? double([dict get $counts SL]) / $total : 0.0}]
    set parts [lmap vt {SL L R} {format "%s %d" [dict get $vt_names $vt] [dict get $counts $vt]}]
    puts [format "check_cells: %s %s %d: %s, SLVT share %.1f%%" $design $label $total [join $parts {, }] [expr {100 * $share}]]
    if {$label eq "logic cells"} {
        set logic_total $total
        set logic_share $share
    }
}
puts "check_cells: $design $macros macros, not counted"
if {$logic_total == 0} {
    fault "no logic cells in the DEF"
} elseif {$logic_share > $slvt_max} {
    fault [format "SLVT is %.1f%% of the logic cells, above %.0f%%" [expr {100 * $logic_share}] [expr {100 * $slvt_max}]]
}

# Slice pin layers
# Signal pins on the pin layer and supply pins on the M6 straps, where the
# top lands on them from M7.
if {$design eq "ffx_slice"} {
    source $root/flow/slice/settings.tcl
    set supply_pin_layer M6
    set pins {signal 0 supply 0}
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        set want [expr {$supply ? $supply_pin_layer : $pin_layer}]
        dict incr pins [expr {$supply ? "supply" : "signal"}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set layer [expr {$layer eq "NULL" ? "a via" : [$layer getName]}]
                if {$layer ne $want} {
                    fault "pin [$bterm getName] is on $layer, not $want"
                }
            }
        }
    }
    puts "check_cells: $design [dict get $pins signal] signal pins for $pin_layer, [dict get $pins supply] supply pins for $supply_pin_layer"
    if {[dict get $pins signal] == 0 || [dict get $pins supply] == 0} {
        fault "the DEF has no signal or no supply pins"
    }
}

if {[llength $faults]} {
    puts "check_cells: FAIL, [llength $faults] fault[expr {[llength $faults] == 1 ? "" : "s"}]"
    exit 1
}
puts "check_cells: PASS"
