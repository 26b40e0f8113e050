# ffx_slice, scan shift mode of the 1.1 GHz grade
set clock_period 10000
set scan_enable 1
source constraints/ffx_slice_1g1_budgets.tcl
source constraints/ffx_slice_common.tcl
