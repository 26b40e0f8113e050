# Top constraints shared by the modes, which set clock_period and scan_enable

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they get twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Scan enable
# The layout flow sets scan_enable to "free", so that shift paths are timed
# and repaired for hold alongside the functional ones.
if {$scan_enable ne "free"} {
    # Each mode holds scan_en at its value: 0 in func, 1 in shift.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Port electrical
set_load 2 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n ring_rst_n scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {ch*_tvalid ch*_tdata* ch*_tkeep* ch*_tlast ch*_tuser*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {ex_tready ring_in_*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Channels
set channel_inputs [get_ports {ch*_tvalid ch*_tdata* ch*_tkeep* ch*_tlast ch*_tuser*}]
set_input_delay {*}$core -max 450 $channel_inputs
set_input_delay {*}$core -min 0 $channel_inputs
set_output_delay {*}$core -max 400 [get_ports ch*_tready]
set_output_delay {*}$core -min 0 [get_ports ch*_tready]

# Export
set_input_delay {*}$core -max 500 [get_ports ex_tready]
set_input_delay {*}$core -min 0 [get_ports ex_tready]
set_output_delay {*}$core -max 550 [get_ports {ex_tvalid ex_tdata* ex_tlast}]
set_output_delay {*}$core -min 0 [get_ports {ex_tvalid ex_tdata* ex_tlast}]

# Register ring
set_input_delay {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan
# Chains 0 to 19 shift on clk and chain 20 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[20]}]
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
if {$scan_enable eq "free"} {
    # The layout flow times scan_en against the core period, but it only has
    # to settle within one shift cycle of 10 ns, so setup gets ten core
    # cycles and hold stays at the launch edge.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# One core cycle of the build, which bounds the crossings and the resets
# below. A grade's mode file sets its own before it sources this one.
if {![info exists core_cycle]} {
    set core_cycle 1000
}

# Crossings between ring and core
# Configuration and counters cross by four-phase request and acknowledge
# handshakes through two-stage synchronizers, and the data stays still for
# the whole handshake. The wire and logic of each crossing are bounded to one
# core cycle.
set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# In the layout flow scan_en is free, and its paths into the ring domain
# take the crossing's bound above, although scan_en only has to settle within
# one shift cycle. A grade that sets shift_cycle bounds them by that instead,
# so that repair does not spend cells on them.
if {$scan_enable eq "free" && [info exists shift_cycle]} {
    set_max_delay $shift_cycle -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}
# No hold check between the clocks, because the synchronizers own the crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Resets
# Both resets are asynchronous at the port and reach only reset synchronizers,
# in the top and in each slice, so the wires are bounded to one core cycle.
# Their assertion also lowers chN_tready, ex_tvalid and ring_out_valid through
# the synchronizers' clear, which no clock times.
set_max_delay $core_cycle -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on the resets, because the synchronizers own the release.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
