set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set corner $::env(PATHS_CORNER)
set bank_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]

# LAYOUT AND PARASITICS OF ONE CORNER
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $refs/sg13g2_sram/lef/$master.lef }
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters { read_liberty $refs/sg13g2_sram/lib/${master}_$bank_corner.lib }
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

# MISSION MODE, AS SIGN-OFF TIMES IT
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# THE ENDPOINTS WHOSE FUNCTION THE ECO CHANGED
set handle [open $::env(PATHS_ENDPOINTS)]
set names [split [string trim [read $handle]] \n]
close $handle
set pins {}
foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "paths: no pin $name" }
    lappend pins $pin
}
foreach {check side} {setup max hold min} {
    set worst [lindex [find_timing_paths -to $pins -path_delay $side -group_path_count 1] 0]
    if {$worst eq ""} { error "paths: no $check path to the changed endpoints" }
    puts [format "FIGURE eco_%s_%s_ns %.3f" $check $corner [get_property $worst slack]]
    puts "worst $check: [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
}
