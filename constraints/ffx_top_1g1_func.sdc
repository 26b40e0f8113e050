# ffx_top, functional mode of the 1.1 GHz grade
set clock_period 909
set core_cycle 909
set shift_cycle 10000
if {![info exists scan_enable]} {
    set scan_enable 0
}
source constraints/ffx_top_common.tcl
