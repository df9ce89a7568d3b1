source [file join [file dirname [info script]] common.tcl]
read_tree_stage $::env(FLOW_CTS)
source [file join [file dirname [info script]] route_layers.tcl]
set reports $::env(FLOW_OUT)

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $reports/grt_congestion_first.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/grt_first_wns.txt
report_tns >> $reports/grt_first_wns.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
# The repair leaves the clock tree as built: moving register clocks for setup put port registers up to
# 0.8 ns off the mean arrival, beyond what the port budgets allow.
repair_timing -setup -skip_last_gasp
repair_timing -hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion.rpt

# ANTENNAS
# Diodes go on the nets that break the ratios on their global routes; the rest is left to the router.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement

save_stage grt

# REPORTS
estimate_parasitics -global_routing
report_stage grt
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_plan grt
