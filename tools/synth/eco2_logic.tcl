# Synthesis of one block of the record timestamp ECO's logic on the updated
# kit, flattened into the routed top by the ECO's edit stage

source [file dirname [info script]]/common.tcl

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc $::env(SYNTH_SDC)

synthesize
report_results
report_cell_usage > $::env(SYNTH_OUT)/cells.rpt
write_netlist $::env(SYNTH_OUT)/$::env(SYNTH_NETLIST)
