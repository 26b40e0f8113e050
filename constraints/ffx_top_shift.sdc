# ffx_top, scan shift mode
set clock_period 10000
set scan_enable 1
source constraints/ffx_top_common.tcl
