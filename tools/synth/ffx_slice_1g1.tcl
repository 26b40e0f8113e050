# Synthesis of the histogram slice in the 1.1 GHz grade: the grade's define
# selects its RTL, and PLATFORM_DIR names the updated kit, whose Liberty has
# no banned cell.

source [file dirname [info script]]/common.tcl

read_rtl -top ffx_slice -define FFX_GRADE_1G1 {*}$::env(SYNTH_FILES)
link_design ffx_slice

set scan_enable free
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_OUT)/stages
report_results
report_cell_usage > $::env(SYNTH_OUT)/cells.rpt
report_checks -path_count 20 > $::env(SYNTH_OUT)/paths.rpt
write_netlist $::env(SYNTH_OUT)/$::env(SYNTH_NETLIST)
write_register_record $::env(SYNTH_OUT)/registers.txt
