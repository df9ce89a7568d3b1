# Read by func.sdc and shift.sdc once the clock and the case analysis stand.

# CLOCK MARGINS
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICALS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# RESET
# The reset port is asynchronous to clk and is taken by a two-flop synchronizer, so its path is bounded
# by one clock period as a plain delay (in each mode's file) and has no hold check.
set_false_path -hold -from [get_ports rst_n]
