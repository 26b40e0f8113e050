# Record timestamp ECO's logic, synthesized apart: one cycle of the core clock
# around each block, in ps
create_clock -name clk -period 1000
set_input_delay 150 -clock clk [all_inputs]
set_output_delay 150 -clock clk [all_outputs]
set_load 2 [all_outputs]
