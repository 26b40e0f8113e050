# ffx_top, functional mode
set clock_period 1000
if {![info exists scan_enable]} {
    set scan_enable 0
}
source constraints/ffx_top_common.tcl
