# ffx_slice, scan shift mode
set clock_period 10000
set scan_enable 1
source constraints/ffx_slice_common.tcl
