# Slice constraints shared by the modes. The mode file sets clock_period and
# scan_enable before it sources this one. Times in ps, loads in fF.

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable
# The layout flow sets scan_enable to "free", so that shift paths are timed
# and repaired for hold alongside the functional ones.
if {$scan_enable ne "free"} {
    # Each mode holds scan_en at its value: 0 in func, 1 in shift.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Port electrical
set_load 2 [all_outputs]
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n scan_en scan_in*}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {sn_tvalid sn_tdata* sn_tkeep* sn_tlast sn_poff*}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {cmd_valid cmd_kind cmd_slot* cmd_first cmd_close cmd_ignore}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports res_ready]
}

# Partition budget
# Every port is registered on both sides. The time outside each group is
# what the first top placement used at the worst slice, rounded up, so the
# slice keeps 250 to 450 ps from its pins to its flops. A grade's mode file
# sets its own budgets in the array budget before it sources this one; the
# values below are the 1.0 GHz build's.
foreach {group time} {
    sn_in 600 sn_ready 700 cmd_in 550 cmd_ready 750
    res_ready 450 res_out 700 scan_in 400 scan_out 400
} {
    if {![info exists budget($group)]} {
        set budget($group) $time
    }
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Snippet beats
set_input_delay {*}$outside -max $budget(sn_in) [get_ports {sn_tvalid sn_tdata* sn_tkeep* sn_tlast sn_poff*}]
set_input_delay {*}$outside -min 0 [get_ports {sn_tvalid sn_tdata* sn_tkeep* sn_tlast sn_poff*}]
set_output_delay {*}$outside -max $budget(sn_ready) [get_ports sn_tready]
set_output_delay {*}$outside -min 0 [get_ports sn_tready]

# Commands
set_input_delay {*}$outside -max $budget(cmd_in) [get_ports {cmd_valid cmd_kind cmd_slot* cmd_first cmd_close cmd_ignore}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_kind cmd_slot* cmd_first cmd_close cmd_ignore}]
set_output_delay {*}$outside -max $budget(cmd_ready) [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Results
set_input_delay {*}$outside -max $budget(res_ready) [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max $budget(res_out) [get_ports {res_valid res_slot* res_sum* res_bytes*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_slot* res_sum* res_bytes*}]

# Scan
set_input_delay {*}$outside -max $budget(scan_in) [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget(scan_out) [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$scan_enable eq "free"} {
    set_input_delay {*}$outside -max 400 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Reset
# rst_n is asynchronous at the port and only reaches the reset synchronizer,
# so its wire to the synchronizer is bounded to one cycle from the pin. Its
# assertion also lowers sn_tready, cmd_ready and res_valid through the
# synchronizer's clear, which no clock times.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n, because the synchronizer owns the crossing.
set_false_path -hold -from [get_ports rst_n]
