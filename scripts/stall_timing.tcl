set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# LAYOUT AND PARASITICS AT THE SLOW CORNER
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $refs/sg13g2_sram/lef/$master.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters { read_liberty $refs/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }
read_def $::env(STALL_DEF)
read_spef $::env(STALL_SPEF)

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, as in sign-off.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# STALL_PERIOD (ns) redefines the clock with another period, so that the check can be seen to fail on a
# tree that misses the cycle. The clock keeps its margins.
if {[info exists ::env(STALL_PERIOD)]} {
    create_clock -name clk -period $::env(STALL_PERIOD) [get_ports clk]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# RUN ENABLE TREE
# The tree is every buffer and inverter that the port register's output reaches before a logic gate.
proc is_repeater {cell} {
    regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]
}

proc output_net {cell} {
    get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

set port_register [get_cells u_stall.ready_q*]
set run_net [output_net $port_register]
set frontier [list [list $run_net 0]]
set tree_loads 0
set tree_repeaters 0
set tree_depth 0
while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net depth
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[is_repeater $cell]} {
            incr tree_repeaters
            lappend frontier [list [output_net $cell] [expr {$depth + 1}]]
        } else {
            incr tree_loads
            set tree_depth [expr {max($tree_depth, $depth)}]
        }
    }
}
puts "FIGURE stall_tree_loads $tree_loads"
puts "FIGURE stall_tree_repeaters $tree_repeaters"
puts "FIGURE stall_tree_depth $tree_depth"

# ENDPOINTS
set flop_pins {}
set gate_pins {}
set bank_pins {}
set spare_flops 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*dfrbp* $master] && [regexp {^spare_r\d+_c\d+_} [get_full_name $cell]]} {
        incr spare_flops
    } elseif {[string match sg13g2_*dfrbp* $master]} {
        lappend flop_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    } elseif {$master eq "sg13g2_slgcp_1"} {
        lappend gate_pins [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    } elseif {$master in $macro_masters} {
        foreach name {A_MEN A_WEN B_MEN B_REN} { lappend bank_pins [get_pins -of_objects $cell -filter "lib_pin_name == $name"] }
    }
}

puts "stall spare: $spare_flops spare flops left out, since their clock and inputs are tied until a fix uses them"

# WORST PATH FROM THE PORT REGISTER TO EACH KIND
# A path's depth counts the buffers and inverters on it, those of the enable trees behind the unit
# gates included. A clock gate's check is against its own clock pin, which sits near the root, so its
# path also loses the insertion delay of the registers' clock.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return nan }
    format %.3f [expr {($early + $late) / 2}]
}

set verdict PASS
set judged {}
foreach {kind pins} [list flop $flop_pins bank $bank_pins gate $gate_pins] {
    # The path search stops the script on an empty list of endpoints, so a kind without pins is skipped
    # here and judged missing below. A pin name that no cell has leaves an empty element.
    set pins [concat {*}$pins]
    set ends {}
    if {[llength $pins]} {
        set ends [find_timing_paths -from $port_register -to $pins -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
    # An unconstrained path reports an infinite slack.
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "stall $kind: no timed path from the port register to any of [llength $pins] endpoints"
        lappend judged "$kind missing"
        set verdict FAIL
        continue
    }
    if {$slack < 0} { set verdict FAIL }
    lappend judged [format "%s %.3f ns" $kind $slack]

    set worst [lindex $ends 0]
    set end_pin [get_property $worst endpoint]
    set depth 0
    foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [is_repeater [get_cells -of_objects $pin]]} { incr depth }
    }
    puts "FIGURE stall_${kind}_endpoints [llength $ends]"
    puts [format "FIGURE stall_%s_slack_ns %.3f" $kind $slack]
    puts "FIGURE stall_${kind}_depth $depth"
    puts "stall $kind: [llength $ends] of [llength $pins] endpoints reached, the worst at [get_full_name $end_pin]"
    if {$kind eq "gate"} {
        set gate_clock [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "lib_pin_name == CLK"]
        set register_clock [get_pins -of_objects $port_register -filter "lib_pin_name == CLK"]
        set gate_arrival [clock_arrival $gate_clock]
        set register_arrival [clock_arrival $register_clock]
        puts "FIGURE stall_gate_clock_ns $gate_arrival"
        puts "FIGURE stall_register_clock_ns $register_arrival"
        puts [format "FIGURE stall_gate_clock_advance_ns %.3f" [expr {$register_arrival - $gate_arrival}]]
    }
    report_checks -from $port_register -to $end_pin -path_delay max -format full_clock_expanded -fields {fanout} -digits 3
}

# WHOLE DESIGN, TO COMPARE WITH SIGN-OFF
report_worst_slack -max -digits 3

# VERDICT
puts "stall timing $verdict, worst slack [join $judged {, }]"
if {$verdict ne "PASS"} { exit 1 }
