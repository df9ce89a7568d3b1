set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# TYPICAL LIBRARIES
# The platform's cell Liberty, which sign-off's power check also reads.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $refs/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# NETLIST
read_verilog $::env(POWER_NETLIST)
link_design malatya_vpc
create_clock -name clk -period $::env(POWER_PERIOD) [get_ports clk]
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# MACROS
foreach master [get_lib_cells -filter "is_memory == 1" */*] {
    foreach instance [get_cells -quiet -filter "ref_name == [get_name $master]" *] {
        set part([get_full_name $instance]) macro
    }
}

# CLOCK TREE
# The tree is walked from the clock port. A cell on it that is neither a buffer nor an inverter is taken
# as a clock gate, and every register below one counts as gated.
set tree_nets [list clk]
set behind_gate [list 0]
for {set n 0} {$n < [llength $tree_nets]} {incr n} {
    set gated [lindex $behind_gate $n]
    foreach pin [get_pins -quiet -of_objects [get_nets [lindex $tree_nets $n]] -filter "direction == input"] {
        set instance [get_cells -of_objects $pin]
        set name [get_full_name $instance]
        if {[info exists part($name)]} {
            continue
        }
        if {[get_property $pin is_register_clock]} {
            set part($name) [expr {$gated ? "gated_register" : "free_register"}]
            continue
        }

        set part($name) clock_tree
        set cell [get_lib_cells -of_objects $instance]
        set gate [expr {!([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
        foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net ne ""} {
                lappend tree_nets [get_full_name $net]
                lappend behind_gate [expr {$gated || $gate}]
            }
        }
    }
}

# A register off the tree would be counted as logic, so it is an error. Spare flops are the exception:
# their clock pin is tied low until a fix uses them, and they count with the logic.
foreach instance [all_registers -cells] {
    set name [get_full_name $instance]
    if {![info exists part($name)] && ![regexp {^spare_r\d+_c\d+_} $name]} {
        puts "Error: register $name is not on the clock tree"
    }
}
foreach kind {clock_tree free_register gated_register macro} {
    set count($kind) 0
}
foreach name [array names part] {
    incr count($part($name))
}
foreach kind {clock_tree free_register gated_register macro} {
    puts "cells $kind $count($kind)"
}

# WINDOWS
# Each part's dynamic power is kept apart from the leakage of every standard cell, which is a part of its own.
set instances [get_cells *]
set scene [sta::cmd_scene]
foreach window {busy idle} {
    puts "WINDOW $window"
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD_[string toupper $window])
    report_activity_annotation
    report_power -digits 6

    foreach kind {clock_tree free_register gated_register logic macro leakage cells} {
        set power($kind) 0.0
    }
    foreach instance $instances {
        lassign [sta::instance_power $instance $scene] internal switching leakage total
        set name [get_full_name $instance]
        set kind [expr {[info exists part($name)] ? $part($name) : "logic"}]
        if {$kind eq "macro"} {
            set power(macro) [expr {$power(macro) + $total}]
            continue
        }
        set power($kind) [expr {$power($kind) + $internal + $switching}]
        set power(leakage) [expr {$power(leakage) + $leakage}]
        set power(cells) [expr {$power(cells) + $total}]
    }
    foreach kind {clock_tree free_register gated_register logic macro leakage cells} {
        puts [format "part %s %.6e" $kind $power($kind)]
    }
}
