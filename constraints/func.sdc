# CLOCK
set period 7.548
create_clock -name clk -period $period [get_ports clk]

# MODE
# Mission mode holds scan shift off, and test mode off so that the clock gates follow their enables
# and the reset goes through its synchronizer. The layout flow sets flow_test_pins_free before reading
# this file, so that it also repairs the shift paths.
if {![info exists ::flow_test_pins_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # test_mode is constant in each mode, 0 here and 1 in shift, so none of its paths is timed.
    set_false_path -from [get_ports test_mode]
}

source [file join [file dirname [info script]] common.sdc]

# RESET
# With test_mode held at 0 the port reaches only the data input of the synchronizer's first flop, which
# ends the mission bound. Every assertion and release then runs on timed paths from clk edges: to the
# link port registers through the link hold, and to the core's reset pins through the release registers.
# Bounding every path from the port would also end it at the test-mode selects' unused input, which
# sign-off then times like a register. In the layout flow the reset port also reaches every register
# through the test-mode bypass, which only the shift mode uses; that spread keeps the shift period as
# its bound, as in the shift mode.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_reset_sync.meta_q*}]
if {[info exists ::flow_test_pins_free]} {
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {$period / 2}]

# INPUT LINK
set in_link_inputs [get_ports {in_valid in_first in_cfg in_data[*] in_group[*]}]
set_input_delay {*}$outside -max 4.0 $in_link_inputs
set_input_delay {*}$outside -min 0.0 $in_link_inputs
set_output_delay {*}$outside -max 4.0 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# OUTPUT LINK
set out_link_outputs [get_ports {out_valid out_first out_last out_data[*] out_group[*]}]
set_output_delay {*}$outside -max 3.0 $out_link_outputs
set_output_delay {*}$outside -min 0.0 $out_link_outputs
set_input_delay {*}$outside -max 3.0 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# ERROR OUTPUT
set_output_delay {*}$outside -max 3.0 [get_ports cfg_err]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_err]

# SCAN AND BIST
set test_inputs [get_ports {scan_en test_mode scan_in[*] bist_en bist_sel[*] bist_addr[*] bist_wdata[*] bist_we bist_re}]
set test_outputs [get_ports {scan_out[*] bist_rdata[*]}]
set_input_delay {*}$outside -max $half_period $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $half_period $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
