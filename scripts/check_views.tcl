# Reads one set of hand-off views back: abstract and Liberty, or the netlist
# linked against the cells with its SPEF and one mode's SDC

set dir $::env(VIEW_DIR)
set design $::env(VIEW_DESIGN)
set part $::env(VIEW_PART)
set kit $::env(FLOW_HOME)/platforms/asap7
set nldm $kit/lib/NLDM
set corners {SS TT FF}
set macros [expr {$::env(VIEW_LEVEL) eq "top" ? {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} : {fakeregfile_128x64}}]
set slice_dir [expr {[info exists ::env(VIEW_SLICE_DIR)] ? $::env(VIEW_SLICE_DIR) : ""}]
set failures 0

proc fail {text} {
    puts "check_views: $::design $::part: FAIL $text"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "check_views: $::design $::part: $::failures failures"
        exit 1
    }
    puts "check_views: $::design $::part: pass"
    exit 0
}

# A view that must be there and read without an error
proc read_view {command file args} {
    if {![file exists $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
        return 0
    }
    if {[catch {$command {*}$args $file} message]} {
        fail "$file does not read: $message"
        return 0
    }
    return 1
}

# Views
set expected [list $design.gds $design.lef $design.v]
foreach corner $corners {
    lappend expected ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode {func shift} {
    lappend expected ${design}_$mode.sdc
}
foreach name $expected {
    if {![file exists $dir/$name] || [file size $dir/$name] == 0} {
        fail "$dir/$name is missing or empty"
    }
}

# Kit and memories
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}
if {$slice_dir ne ""} {
    read_view read_lef $slice_dir/ffx_slice.lef
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF_${vt}_${corner}_nldm_220122 SIMPLE_${vt}_${corner}_nldm_211120 AO_${vt}_${corner}_nldm_211120 OA_${vt}_${corner}_nldm_211120} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_[subst $group].lib.gz
        }
    }
    # The memories have one typical view for every corner.
    foreach macro $macros {
        read_liberty -corner $corner $nldm/$macro.lib
    }
    if {$slice_dir ne ""} {
        read_view read_liberty $slice_dir/ffx_slice_$corner.lib -corner $corner
    }
}

if {$part eq "abstract"} {
    # The abstract and each corner's Liberty must describe one cell with the
    # same signal pins.
    set lef_pins {}
    if {[read_view read_lef $dir/$design.lef]} {
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            fail "$design.lef has no macro $design"
        } else {
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    lappend lef_pins [$term getName]
                }
            }
            set lef_pins [lsort $lef_pins]
            puts "check_views: $design.lef: [llength $lef_pins] signal pins, [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
        }
    }
    foreach corner $corners {
        if {![read_view read_liberty $dir/${design}_$corner.lib -corner $corner]} continue
        set cell [get_lib_cells -quiet ${design}_$corner/$design]
        if {$cell eq ""} {
            fail "${design}_$corner.lib has no cell $design"
            continue
        }
        set lib_pins [lsort [lmap port [get_lib_pins -of_objects $cell] {get_property $port name}]]
        set lib_pins [lsort -unique [lmap pin $lib_pins {regsub {\[\d+\]$} $pin {}}]]
        set lef_buses [lsort -unique [lmap pin $lef_pins {regsub {\[\d+\]$} $pin {}}]]
        if {$lib_pins ne $lef_buses} {
            fail "${design}_$corner.lib pins differ from the abstract's"
        }
        set arcs [llength [$cell timing_arc_sets]]
        puts "check_views: ${design}_$corner.lib: [llength $lib_pins] ports, $arcs arc sets"
        if {$arcs == 0} {
            fail "${design}_$corner.lib has no timing arcs"
        }
    }
    finish
}

# Netlist, linked against the cells and memories (and at the top the
# slice's views)
if {![read_view read_verilog $dir/$design.v]} {
    finish
}
if {[catch {link_design $design} message]} {
    fail "$design.v does not link: $message"
    finish
}
set instances [llength [get_cells *]]
puts "check_views: $design.v: $instances instances linked"
if {$instances == 0} {
    fail "$design.v has no instances"
}

# SPEF of each corner
foreach corner $corners {
    if {![read_view read_spef $dir/${design}_$corner.spef -corner $corner]} continue
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "the SPEF annotation report has no count: $annotation"
} else {
    set drivers [llength [get_nets *]]
    puts "check_views: SPEF: $unannotated of about $drivers nets' drivers without parasitics"
    if {$unannotated * 100 > $drivers} {
        fail "$unannotated drivers without parasitics, over 1% of the nets"
    }
}

# SDC of the mode; a line that does not apply is a failure.
set mode $::env(VIEW_MODE)
set sdc $dir/${design}_$mode.sdc
if {[file exists $sdc] && [file size $sdc] > 0} {
    if {[catch {with_output_to_variable text {read_sdc $::sdc}} message]} {
        fail "$sdc does not read: $message"
    } else {
        foreach line [split $text "\n"] {
            if {[regexp {^\[(WARNING|ERROR)} $line]} {
                fail "$sdc: $line"
            }
        }
        set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
        puts "check_views: ${design}_$mode.sdc: clocks $clocks"
        if {"clk" ni $clocks} {
            fail "$sdc defines no clk"
        }
    }
} else {
    fail "$sdc is missing or empty"
}
finish
