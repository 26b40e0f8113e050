# Partition budgets of the slice in the 1.1 GHz grade, in ps outside the
# slice at each group of pins. Both grade modes source this file before the
# slice's common constraints. Each is the worst slice at the grade's first
# top placements (SS, ideal clocks, placement parasitics) plus 20 ps,
# rounded up to a multiple of 50 ps. The scan pins are taken from the
# placement with the top's pipeline flops on both sides of every chain.
array set budget {
    sn_in 500 sn_ready 650 cmd_in 500 cmd_ready 650
    res_ready 450 res_out 600 scan_in 450 scan_out 400
}
