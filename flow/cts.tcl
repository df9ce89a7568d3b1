source [file join [file dirname [info script]] common.tcl]
read_stage $::env(FLOW_PLACE)

# CLOCK TREE
# The planned advance of the banks is given to the tree builder as a latency on their clock pins, which
# it builds as skew from an earlier point of the tree and then removes.
set_clock_latency [expr {-$bank_tree_advance}] [bank_clock_pins]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -latency_as_skew

# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival at the registers, which exists from here on.
set ::clock_tree_built 1
read_flow_sdc
plan_bank_hold

# REPAIR
estimate_parasitics -placement
# The repair leaves the clock tree as built: moving register clocks for setup put port registers up to
# 0.8 ns off the mean arrival, beyond what the port budgets allow.
repair_timing -setup -skip_last_gasp
repair_timing -hold
detailed_placement
check_placement

save_stage cts

# REPORTS
estimate_parasitics -placement
report_stage cts
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_plan cts
