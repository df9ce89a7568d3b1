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

# The cuts' resistance as the technology LEF gives it, which sign-off's extraction uses.
set cut_resistances [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { dict set cut_resistances [$layer getName] [$layer getResistance] }
}

define_corners slow fast
# The cells are timed with the platform's Liberty, as sign-off times them; the kit's newer copy gives
# other pin capacitances.
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow $refs/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $refs/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Repair may size the scan flops, and takes no other flop, latch, clock gate or three-state driver.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp*
    sg13g2_sdfrbp_* sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*}

# Options of the layout tool that no OpenROAD command sets stand in a file of their own, which is read
# once a design is loaded.
proc tool_setup {} {
    if {[info exists ::env(FLOW_TOOL_SETUP)]} { uplevel #0 [list source $::env(FLOW_TOOL_SETUP)] }
}

# Read a stage's database and the constraints that the flow times it with.
proc read_stage {def} {
    read_def $def
    tool_setup
    hold_spares
    read_flow_sdc
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The flow times with the mission constraints and leaves scan_en and test_mode free, so that shift
# paths are repaired too.
proc read_flow_sdc {} {
    set ::flow_test_pins_free 1
    read_sdc constraints/func.sdc
    corner_rc
}

# WIRE ESTIMATES
# Sign-off extracts the slow corner with 12% more capacitance and the fast corner with 12% less than the
# extraction rules, and counts each cut at the technology LEF's resistance. The platform's layer values
# are given to each corner scaled alike, so that placement, the tree and global routing repair against
# the loads that sign-off will see. Given per corner, they leave the technology's own values unchanged.
set corner_cap_scale {slow 1.12 fast 0.88}

proc corner_rc_command {command args} {
    foreach {corner scale} $::corner_cap_scale {
        set options {}
        set via ""
        for {set i 0} {$i < [llength $args]} {incr i} {
            set option [lindex $args $i]
            if {$option in {-signal -clock -data}} {
                lappend options $option
                continue
            }
            set value [lindex $args [incr i]]
            switch -- $option {
                -via { set via $value }
                -capacitance { set value [expr {$value * $scale}] }
                -resistance {
                    if {$via ne ""} {
                        set value [expr {[dict get $::cut_resistances $via] / [sta::unit_scale resistance]}]
                    }
                }
            }
            lappend options $option $value
        }
        $command {*}$options -corner $corner
    }
}

proc corner_rc {} {
    set handle [open $::platform/setRC.tcl]
    set text [read $handle]
    close $handle
    set text [regsub -all -line {^(\s*)(set_layer_rc|set_wire_rc)\M} $text {\1corner_rc_command \2}]
    uplevel #0 $text
}

proc bank_clock_pins {} {
    set pins {}
    foreach inst [get_cells -hierarchical *] {
        if {![get_property $inst is_memory]} continue
        foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] { lappend pins $pin }
    }
    return $pins
}

# A unit gate is the one gate of a core unit (a lane's included), and goes to the clock root unless the
# settings keep it beside its registers or it clocks a bank.
proc is_unit_gate {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^([^.]+)(\.u_lane)?\.(u_gate|u_core_gate)\.u_cell$} $name -> unit]} { return 0 }
    foreach pattern $::gates_beside_registers {
        if {[string match $pattern $unit]} { return 0 }
    }
    return [expr {![clocks_bank $inst]}]
}

proc clocks_bank {gate} {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

# Before the tree, the banks and the gates that clock them are timed with the planned advance.
proc plan_bank_skew {} {
    set pins [bank_clock_pins]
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

# Hold into the banks is repaired with a margin, since their hold times at the slow corner are large
# and their models coarse.
proc plan_bank_hold {} {
    set_clock_uncertainty -hold $::bank_hold_uncertainty [bank_clock_pins]
}

# Behind the tree, the port delays count from the mean clock arrival at the registers.
proc read_tree_stage {def} {
    set ::clock_tree_built 1
    read_stage $def
    plan_bank_hold
}

# Setup and hold of every corner, the worst paths and the area, into the stage's folder.
proc report_stage {name} {
    set reports $::env(FLOW_OUT)
    set summary [open $reports/${name}_timing.txt w]
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set worst 0.0
            set total 0.0
            foreach path $paths {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + $slack}]
            }
            set least {}
            foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
                lappend least [get_property $path slack]
            }
            set least [expr {[llength $least] ? [format %.3f [tcl::mathfunc::min {*}$least]] : "none"}]
            puts $summary [format "%-5s %-6s worst %7s ns  wns %7.3f ns  tns %9.2f ns  failing %d" $corner $check $least $worst $total [llength $paths]]
        }
    }
    close $summary
    set failing [open $reports/${name}_failing.txt w]
    foreach {corner side} {slow max slow min fast min} {
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
            puts $failing [format "%s %s %7.3f %s -> %s" $corner $side [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $failing
    report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/${name}_setup_paths.txt
    report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/${name}_hold_paths.txt
    report_design_area > $reports/${name}_area.txt
}

# Repair leaves the spare cells and their tie nets as placed.
proc hold_spares {} {
    set cells [get_cells -quiet spare_*]
    if {[llength $cells]} { set_dont_touch $cells }
    set nets [get_nets -quiet spare_*]
    if {[llength $nets]} { set_dont_touch $nets }
}

# Supply pins of every cell, the fillers and the cells that repair adds included.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

proc save_stage {name} {
    connect_supplies
    write_def $::env(FLOW_OUT)/$name.def
    write_db $::env(FLOW_OUT)/$name.odb
}
