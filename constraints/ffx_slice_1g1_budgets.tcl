# Partition budgets of the slice in the 1.1 GHz grade, in ps outside the
# slice at each group of pins. Both grade modes source this file before the
# slice's common constraints. Each is the worst slice at the grade's top
# placements (SS, ideal clocks, placement parasitics) plus 50 ps, rounded up
# to a multiple of 50 ps, since the top's placements differed by up to 60 ps
# at a group from one run to the next. The scan inputs are taken from the
# placements with a flop on their way in.
array set budget {
    sn_in 550 sn_ready 700 cmd_in 550 cmd_ready 700
    res_ready 500 res_out 650 scan_in 500 scan_out 450
}
