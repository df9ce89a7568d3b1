# CLOCK
set period 40.0
create_clock -name clk -period $period [get_ports clk]

# MODE
# Scan shift: every scan flop takes its scan input, the clock gates are held open and the reset
# synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# RESET
# The reset bypasses the synchronizer, so the bound covers its spread to every register.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {$period / 2}]

# EVERY PORT
set timed_inputs [get_ports {in_valid in_first in_cfg in_data[*] in_group[*] out_ready scan_en test_mode scan_in[*] bist_en bist_sel[*] bist_addr[*] bist_wdata[*] bist_we bist_re}]
set_input_delay {*}$outside -max $half_period $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
