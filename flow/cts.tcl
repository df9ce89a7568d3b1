source [file join [file dirname [info script]] common.tcl]
read_stage $::env(FLOW_PLACE)

# GATES BESIDE THEIR REGISTERS
# Every gate but the unit gates at the root and the bank gates goes to the centre of the registers and gates
# that it clocks, so that its gated branch stays short, and the placement is legalized again.
set block [ord::get_db_block]
set gates_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [is_unit_gate $inst] || [clocks_bank $inst]} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {$sinks == 0} continue
    set box [$inst getBBox]
    $inst setLocation [expr {$sum_x / $sinks - ([$box xMax] - [$box xMin]) / 2}] [expr {$sum_y / $sinks - ([$box yMax] - [$box yMin]) / 2}]
    incr gates_moved
}
detailed_placement
puts "clock gates: $gates_moved gates moved to the centre of their registers"

# CLOCK TREE
# The planned advance of the banks is given to the tree builder as a latency on their clock pins, which
# it builds as skew from an earlier point of the tree and then removes.
set_clock_latency [expr {-$bank_tree_advance}] [bank_clock_pins]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -latency_as_skew

# LEAVES ACROSS A MACRO ROW
# The tree builder clusters sinks by distance, and may give a leaf a register on the far side of a macro
# row, whose clock wire then goes round the row (281 ps of clock slew at typical on one BIST register).
# Such a register moves to the nearest leaf of the same clock that reaches it without crossing a macro
# and has room below the cluster size.
proc crosses_macro {from to boxes} {
    lassign $from x0 y0
    lassign $to x1 y1
    foreach box $boxes {
        lassign $box left bottom right top
        set t0 0.0
        set t1 1.0
        foreach {p q} [list [expr {$x0 - $x1}] [expr {$x0 - $left}] [expr {$x1 - $x0}] [expr {$right - $x0}] \
                [expr {$y0 - $y1}] [expr {$y0 - $bottom}] [expr {$y1 - $y0}] [expr {$top - $y0}]] {
            if {$p == 0} {
                if {$q < 0} { set t1 -1.0 }
                continue
            }
            set t [expr {double($q) / $p}]
            if {$p < 0} { set t0 [expr {max($t0, $t)}] } else { set t1 [expr {min($t1, $t)}] }
        }
        if {$t0 < $t1} { return 1 }
    }
    return 0
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# BRANCHES ACROSS A MACRO ROW
# A cell of the tree whose input net comes from the far side of a macro row gets a wire that the router
# may take round the row, which the placement estimate does not see: on one layout a net of the tree went
# 2.4 mm round the west opening and made a BIST port register 0.8 ns later than the mean, beyond the port
# skew limit. Such a cell moves to the nearest net of the same clock and polarity on its own side that has
# room below the cluster size and an estimated arrival within the tolerance of its own. Leaf nets take no
# such cell: their small drivers are sized for their own cluster, and one leaf that took a buffer 521 um
# away broke the clock slew limit at typical (250 ps on fl21_3).
source [file join [file dirname [info script]] clock_report.tcl]
set branch_tolerance 0.05          ;# ns of estimated clock arrival
estimate_parasitics -placement

proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    expr {($early + $late) / 2}
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc tree_inversions {net} {
    set count 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[string match *inv* [[$driver getMaster] getName]]} { incr count }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} break
        set net $input
    }
    return [expr {$count % 2}]
}

set branches [dict create]
foreach net [$block getNets] {
    if {![regexp {^clknet_(?:\d+_\d+_(?:0|_f)|leaf_\d+)_(.*)$} [$net getName] -> root]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [inst_center [$iterm getInst]]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || $loads eq ""} continue
    set arrival [clock_arrival [iterm_pin [lindex $loads 0]]]
    if {$arrival ne ""} { dict lappend branches [list $root [tree_inversions $net]] [list $net $driver $loads $arrival] }
}
set branch_moves 0
dict for {key nets} $branches {
    foreach branch $nets {
        lassign $branch net driver loads
        if {[string match clknet_leaf_* [$net getName]]} continue
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            set load [inst_center [$iterm getInst]]
            if {![crosses_macro $driver $load $macro_boxes]} continue
            set arrival [clock_arrival [iterm_pin $iterm]]
            if {$arrival eq ""} continue
            set best ""
            set best_distance 0
            foreach other $nets {
                lassign $other other_net other_driver other_loads other_arrival
                if {$other_net eq $net || [llength [$other_net getITerms]] > $cts_cluster_size} continue
                if {[string match clknet_leaf_* [$other_net getName]]} continue
                if {[crosses_macro $other_driver $load $macro_boxes]} continue
                if {abs($other_arrival - $arrival) > $branch_tolerance} continue
                set distance [expr {abs([lindex $other_driver 0] - [lindex $load 0]) + abs([lindex $other_driver 1] - [lindex $load 1])}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $other_net
                    set best_gap [expr {abs($other_arrival - $arrival)}]
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                puts "cts: [[$iterm getInst] getName] is fed across a macro row by [$net getName], and no net on its side has its arrival"
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr branch_moves
            puts [format "cts: %s moved from %s to %s, %.3f ns apart, %.0f um" [[$iterm getInst] getName] [$net getName] \
                [$best getName] $best_gap [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        }
    }
}
puts "cts: $branch_moves tree cells moved to a net of their arrival on their side of the macro rows"

set leaves [dict create]
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [inst_center [$iterm getInst]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    if {$driver ne ""} { dict lappend leaves $root [list $net $driver [llength $sinks] $sinks] }
}
set moved 0
dict for {root nets} $leaves {
    foreach leaf $nets {
        lassign $leaf net driver count sinks
        foreach iterm $sinks {
            set sink [inst_center [$iterm getInst]]
            if {![crosses_macro $driver $sink $macro_boxes]} continue
            set best ""
            set best_distance 0
            foreach other $nets {
                lassign $other other_net other_driver
                if {$other_net eq $net || [llength [$other_net getITerms]] > $cts_cluster_size} continue
                if {[crosses_macro $other_driver $sink $macro_boxes]} continue
                set distance [expr {abs([lindex $other_driver 0] - [lindex $sink 0]) + abs([lindex $other_driver 1] - [lindex $sink 1])}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $other_net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                puts "cts: [[$iterm getInst] getName] crosses a macro from [$net getName], and no other leaf reaches it"
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts "cts: [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
        }
    }
}
puts "cts: $moved registers moved to a leaf on their side of the macro rows"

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
