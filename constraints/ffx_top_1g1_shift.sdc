# ffx_top, scan shift mode of the 1.1 GHz grade
set clock_period 10000
set core_cycle 909
set shift_cycle 10000
set scan_enable 1
source constraints/ffx_top_common.tcl
