# Insertion delay, skew at the port registers and the advance of every bank, at each corner. Arrivals are
# taken midway between early and late, as for the port budgets.
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc report_clock_plan {name} {
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} continue
        if {[string match sg13g2_*lgcp* [get_property $cell ref_name]]} continue
        lappend registers $pin
    }

    # Registers that an input reaches or that reach an output, through logic only.
    set ports [get_ports {in_* out_ready bist_* scan_in*}]
    set port_cells {}
    foreach pin [get_fanout -from $ports -endpoints_only] { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[get_property $pin direction] eq "input" && ![get_property [get_cells -of_objects $pin] is_memory]} {
            dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }

    set out [open $::env(FLOW_OUT)/${name}_clock.txt w]
    foreach corner {slow fast} {
        set times {}
        set port_times {}
        foreach pin $registers {
            set time [rise_arrival $pin $corner]
            if {$time eq ""} continue
            lappend times $time
            if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} { lappend port_times $time }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set port_skew 0.0
        foreach time $port_times { set port_skew [expr {max($port_skew, abs($time - $mean))}] }
        puts $out [format "%s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns" $corner [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
        puts $out [format "%s: %d port registers, farthest %.3f ns from the mean" $corner [llength $port_times] $port_skew]
        foreach pin [get_pins -hierarchical */B_CLK] {
            if {![get_property [get_cells -of_objects $pin] is_memory]} continue
            set time [rise_arrival $pin $corner]
            puts $out [format "%s: bank %-40s clock %.3f ns, %.3f ns ahead of the mean" $corner \
                [get_full_name [get_cells -of_objects $pin]] $time [expr {$mean - $time}]]
        }
    }
    close $out
}
