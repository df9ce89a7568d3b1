source [file join [file dirname [info script]] common.tcl]
read_stage $::env(FLOW_FLOORPLAN)
plan_bank_skew

source [file join [file dirname [info script]] bank_reads.tcl]
source [file join [file dirname [info script]] band_fences.tcl]

# GLOBAL PLACEMENT
# The fences go once the cells are spread: the buffers that repair adds join no fence, and legalization
# would push those of a fenced net out of its band, round the macro rows.
global_placement -timing_driven -routability_driven -density $place_density
foreach group [[ord::get_db_block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }

source [file join [file dirname [info script]] reset_release.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] run_enable.tcl]

# REPAIR AND LEGALIZATION
buffer_ports
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
improve_placement

# Setup is repaired on the legal placement, and what that adds is legalized again.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPAIR ON GLOBAL ROUTES
# Wires from one band to the next go round the macro rows, and the global route finds longer ways than the
# estimate where the west opening is crowded. Slew and setup are repaired once more on its wires, so that
# the tree starts from enables and broadcasts that meet their budgets.
source [file join [file dirname [info script]] route_layers.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length
repair_timing -setup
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
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/place_global_route_wns.txt
report_tns >> $reports/place_global_route_wns.txt
