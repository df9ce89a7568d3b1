set settings_file [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)]} { set settings_file $::env(FLOW_SETTINGS) }
source $settings_file
set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# The platform's technology and cell LEF are the ones that sign-off reads the layout with.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $refs/sg13g2_sram/lef/$master.lef }

define_corners slow fast
read_liberty -corner slow $refs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $refs/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow $refs/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $refs/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Repair may size the scan flops, and takes no other flop, latch, clock gate or three-state driver.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp*
    sg13g2_sdfrbp_* sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*}

# Read a stage's database and the constraints that the flow times it with.
proc read_stage {def} {
    read_def $def
    read_flow_sdc
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The flow times with the mission constraints and leaves scan_en and test_mode free, so that shift
# paths are repaired too.
proc read_flow_sdc {} {
    set ::flow_test_pins_free 1
    read_sdc constraints/func.sdc
    source $::platform/setRC.tcl
}

# Before the tree, the banks and the gates that clock them are timed with the planned advance.
proc plan_bank_skew {} {
    set pins {}
    foreach inst [get_cells -hierarchical *] {
        if {![get_property $inst is_memory]} continue
        foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] { lappend pins $pin }
    }
    foreach gate [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
        set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
        foreach load [get_pins -of_objects $gated -filter "direction == input"] {
            if {[get_property [get_cells -of_objects $load] is_memory]} {
                lappend pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
                break
            }
        }
    }
    set_clock_latency [expr {-$::bank_clock_advance}] $pins
    puts "clock: [llength $pins] bank and bank gate clock pins advanced by $::bank_clock_advance ns"
}

proc save_stage {name} {
    write_def $::env(FLOW_OUT)/$name.def
    write_db $::env(FLOW_OUT)/$name.odb
}
