# Power of every instance over one window dump at the typical corner, with the part of the clock tree that
# each cell belongs to and, for every register, the power that its clock pin takes alone. Run by
# scripts/power_breakdown.py, which reads the lines that this script prints.
set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# TYPICAL LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $refs/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# NETLIST AND PARASITICS
read_verilog $::env(POWER_NETLIST)
link_design malatya_vpc
create_clock -name clk -period $::env(POWER_PERIOD) [get_ports clk]
if {$::env(POWER_SPEF) eq ""} {
    puts "Error: no parasitics given"
    exit 1
}
read_spef $::env(POWER_SPEF)

proc plain {name} {
    return [string map {\\ {}} $name]
}

# MACROS
foreach master [get_lib_cells -filter "is_memory == 1" */*] {
    foreach instance [get_cells -quiet -filter "ref_name == [get_name $master]" *] {
        set kind([get_full_name $instance]) macro
    }
}

# CLOCK TREE
# Walked from the clock port. A cell on the tree that is neither a buffer nor an inverter is a clock gate.
# Each tree cell prints the cells that it drives, so that the tree's power can be given to the units below it.
set tree_nets [list [list clk ""]]
for {set n 0} {$n < [llength $tree_nets]} {incr n} {
    set driver [lindex [lindex $tree_nets $n] 1]
    foreach pin [get_pins -quiet -of_objects [get_nets [lindex [lindex $tree_nets $n] 0]] -filter "direction == input"] {
        set instance [get_cells -of_objects $pin]
        set name [get_full_name $instance]
        if {$driver ne ""} {
            puts "TREE [plain $driver]\t[plain $name]"
        }
        if {[info exists kind($name)]} {
            continue
        }
        if {[get_property $pin is_register_clock]} {
            set kind($name) register
            continue
        }
        set cell [get_lib_cells -of_objects $instance]
        set kind($name) [expr {([get_property $cell is_buffer] || [get_property $cell is_inverter]) ? "clock_buffer" : "clock_gate"}]
        foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net ne ""} {
                lappend tree_nets [list [get_full_name $net] $name]
            }
        }
    }
}
# Spare flops have their clock pin tied low until a fix uses them, and count with the logic.
foreach instance [all_registers -cells] {
    set name [get_full_name $instance]
    if {![info exists kind($name)] && ![regexp {^spare_r\d+_c\d+_} $name]} {
        puts "Error: register $name is not on the clock tree"
    }
}

# LOADS OF CELLS WITHOUT A UNIT
# A cell whose name holds no unit (repair buffers and the like) prints the cells that its outputs drive.
set instances [get_cells *]
foreach instance $instances {
    set name [get_full_name $instance]
    if {[string first . [plain $name]] >= 0 || [info exists kind($name)]} {
        continue
    }
    set loads {}
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend loads [plain [get_full_name [get_cells -of_objects $load]]]
        }
    }
    puts "LOADS [plain $name]\t[join $loads \t]"
}

# WINDOW OR CLOCK ALONE
# With a dump, every instance's power over its window, and the toggle density at each register's clock pin.
# Without one, every net but the clock stands still, so that a register's power is what its clock pin takes
# at the full clock rate; scripts/power_breakdown.py scales that by the clock pin's density in the window.
set scene [sta::cmd_scene]
if {$::env(POWER_VCD) ne ""} {
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
    report_activity_annotation
    report_power -digits 6
    foreach instance $instances {
        set name [get_full_name $instance]
        lassign [sta::instance_power $instance $scene] internal switching leakage total
        set k [expr {[info exists kind($name)] ? $kind($name) : "logic"}]
        puts "POWER [plain $name]\t[get_property $instance ref_name]\t$k\t$internal\t$switching\t$leakage"
    }
} else {
    set_power_activity -global -activity 0 -duty 0.5
    report_power -digits 6
}
# The clock gates' own latches count as registers to the analysis, and stay with the gates.
foreach instance [all_registers -cells] {
    set name [get_full_name $instance]
    if {![info exists kind($name)] || $kind($name) ne "register"} {
        continue
    }
    set clock [get_pins -of_objects $instance -filter "is_register_clock"]
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    puts "CLOCKPIN [plain [get_full_name $instance]]\t[lindex [get_property $clock activity] 0]\t$internal\t$switching"
}
puts "BREAKDOWN DONE"
