source [file join [file dirname [info script]] common.tcl]
read_tree_stage $::env(FLOW_GRT)
source [file join [file dirname [info script]] route_layers.tcl]
set reports $::env(FLOW_OUT)
set block [ord::get_db_block]

# GLOBAL ROUTE
# Without -allow_congestion this stops on any overflow.
global_route -congestion_report_file $reports/route_congestion.rpt

# DETAILED ROUTE
detailed_route -verbose 1

# REPAIR ON THE ROUTED DESIGN
# Hold into the banks and what setup the real wires lose are repaired on extracted parasitics, by the
# router's own repair step, which routes each round again.
if {[info exists ::env(FLOW_ROUTED_REPAIR)]} { source $::env(FLOW_ROUTED_REPAIR) }

# FILL
# Plain fillers only, since decap cells break Metal1 spacing; the router then checks and mends the rows.
filler_placement $filler_cells
connect_supplies
check_placement
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# The gaps between the macros were closed to the router only; the layout keeps no obstruction of its own.
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }

save_stage route

# HAND-OFF
set final $::env(FLOW_FINAL)
file mkdir $final
write_def $final/malatya_vpc.def
write_verilog -remove_cells $filler_cells $final/malatya_vpc.v

# REPORTS
# Parasitics are extracted after the database is written, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
report_stage route
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_plan route
