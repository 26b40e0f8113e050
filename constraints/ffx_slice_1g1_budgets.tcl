# Partition budgets of the slice in the 1.1 GHz grade, in ps outside the
# slice at each group of pins. Both grade modes source this file before the
# slice's common constraints. Each is the worst slice at the grade's first
# top placement (SS, ideal clocks, placement parasitics), rounded up to the
# next 50 ps. The scan outputs end at the top's pipeline flops.
array set budget {
    sn_in 500 sn_ready 650 cmd_in 500 cmd_ready 650
    res_ready 450 res_out 600 scan_in 750 scan_out 300
}
