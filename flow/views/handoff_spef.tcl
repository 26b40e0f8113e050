# Hand-off SPEF of a level, one file for each corner, from its final DEF

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
set kit $::env(FLOW_HOME)/platforms/asap7
source [file dirname [file dirname [info script]]]/$::env(FLOW_LEVEL)/settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}
if {$::env(FLOW_LEVEL) eq "top"} {
    read_lef $::env(SLICE_LEF)
}
read_def $build/6_final.def

# The technology LEF gives the cuts no resistance, so the vias take the
# values of the kit's layer RC, in ohms.
set channel [open $kit/setRC.tcl r]
set cuts 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
        [[ord::get_db_tech] findLayer $name] setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    error "no via resistance in $kit/setRC.tcl"
}

# The kit's extraction rules hold one process corner, so every corner's
# file carries the same parasitics.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
file mkdir $::env(VIEW_OUT)
foreach corner {SS TT FF} {
    write_spef $::env(VIEW_OUT)/${design}_$corner.spef
}
