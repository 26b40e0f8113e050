# ffx_slice, functional mode of the 1.1 GHz grade
set clock_period 909
if {![info exists scan_enable]} {
    set scan_enable 0
}
source constraints/ffx_slice_1g1_budgets.tcl
source constraints/ffx_slice_common.tcl
