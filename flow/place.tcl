source [file join [file dirname [info script]] common.tcl]
read_stage $::env(FLOW_FLOORPLAN)
plan_bank_skew

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
improve_placement

# Setup is repaired on the legal placement, and what that adds is legalized again.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $::env(FLOW_OUT)
report_worst_slack -max > $reports/place_wns.txt
report_wns >> $reports/place_wns.txt
report_tns >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_paths.txt
report_design_area > $reports/place_area.txt

save_stage place

# ROUTABILITY
# A global route of the placed design, with the adjustments that routing will use, gives the overflow.
source [file join [file dirname [info script]] route_layers.tcl]
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/place_global_route_wns.txt
report_tns >> $reports/place_global_route_wns.txt
