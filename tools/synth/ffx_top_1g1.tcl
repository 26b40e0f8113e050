# Synthesis of the top in the 1.1 GHz grade, with the hardened slices as
# black boxes: the grade's define on the updated kit

source [file dirname [info script]]/common.tcl

read_rtl -top ffx_top -blackbox ffx_slice -define FFX_GRADE_1G1 {*}$::env(SYNTH_FILES)
link_design ffx_top

set scan_enable free
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_OUT)/stages
report_results
report_cell_usage > $::env(SYNTH_OUT)/cells.rpt
report_checks -path_count 20 > $::env(SYNTH_OUT)/paths.rpt
write_netlist $::env(SYNTH_OUT)/$::env(SYNTH_NETLIST)
write_register_record $::env(SYNTH_OUT)/registers.txt
