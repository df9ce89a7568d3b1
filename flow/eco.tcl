source [file join [file dirname [info script]] common.tcl]
read_tree_stage $::env(FLOW_ROUTE)
source [file join [file dirname [info script]] route_layers.tcl]
set reports $::env(FLOW_OUT)
set block [ord::get_db_block]

# REPAIR ON EXTRACTED PARASITICS
# The routed layout is timed on parasitics extracted from it with sign-off's RC, each corner with its own
# file: the route stage's files in the repair stage, sign-off's own in the ECO stage.
set spefs $::env(FLOW_SPEF_DIR)
# Each repair times the nets that it routes anew on straight estimates, and their routes then cost up to
# 0.13 ns on a path (a clock gate enable of lane 3 on the layout of commit 2255ae2), so setup is
# repaired with that much in hand.
set eco_setup_margin 0.15          ;# ns kept in hand for the nets routed anew
set detour_reach 100.0             ;# um that a wire must reach beyond its pins to count as going round
set detour_buffer sg13g2_buf_16
read_spef -corner slow $spefs/slow_1p08V_125C.spef
read_spef -corner fast $spefs/fast_1p32V_m40C.spef

proc report_eco {name} {
    set out [open $::reports/eco_${name}.txt w]
    foreach {corner side} {slow max fast min slow min} {
        set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        set worst 0.0
        foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
        puts $out [format "%-4s %-3s worst %7.3f ns  failing %d" $corner $side $worst [llength $paths]]
    }
    close $out
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::reports/eco_${name}.txt
    puts [exec cat $::reports/eco_${name}.txt | head -8]
}

# The state of each instance and the pins of each net before the repair, to find what it touched.
proc layout_state {} {
    set insts [dict create]
    foreach inst [$::block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $insts $nets]
}

# A net that breaks the slew limit because its wire goes round a macro row gets a repeater where the wire
# turns farthest from its pins: the box of its pins and the box of its wire are compared side by side,
# and the side on which the wire reaches out most takes the repeater, halfway between the pins along the
# other axis. The wires' extent is read from the routed DEF. So does a net on a path that misses setup at
# the slow corner: the ECO stage routes the nets that it touched anew, and on the layout of commit
# dca5b0c one of them (net9147, 430 um across the middle pair of macro rows before the ECO) went 2,075 um
# round through the west opening, which left the enable of lane 0's clock gate 0.094 ns short at
# sign-off, under a slew of 1.66 ns that the slew limit still allows.
proc wire_extents {def names} {
    set extents [dict create]
    set handle [open $def]
    set in_nets 0
    set current ""
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set current [expr {[dict exists $names $name] ? $name : ""}]
        }
        if {$current eq ""} continue
        # Patches (RECT) give offsets from a point, not points.
        regsub -all {RECT \([^)]*\)} $line {} line
        foreach {-> x y} [regexp -all -inline {\( (-?\d+) (-?\d+)} $line] {
            if {[dict exists $extents $current]} {
                lassign [dict get $extents $current] x1 y1 x2 y2
                dict set extents $current [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] \
                    [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
            } else {
                dict set extents $current [list $x $y $x $y]
            }
        }
    }
    close $handle
    return $extents
}

proc repeat_detours {} {
    set violators $::reports/eco_detour_slews.txt
    report_check_types -max_slew -violators -scenes slow > $violators
    set nets [dict create]
    set handle [open $violators]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
            dict set nets [$net getName] $net
        } elseif {[string match "*VIOLATED*" $line]} {
            error "eco: unread line in $violators: $line"
        }
    }
    close $handle
    puts "eco: [dict size $nets] nets break the slew limit at the slow corner"
    set slew_nets $nets
    set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]
    # The flow leaves scan_en free, so its paths to the scan inputs miss here; sign-off holds it at 0 in
    # the func mode and times shift at 25 MHz, so those paths take no repeater. Nets of the clock tree
    # take none either.
    set on_paths 0
    set scan_paths 0
    foreach path $failing {
        set points [get_property $path points]
        if {[get_full_name [get_property [lindex $points 0] pin]] eq "scan_en"} {
            incr scan_paths
            continue
        }
        foreach point $points {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] $net
            incr on_paths
        }
    }
    puts "eco: $on_paths more nets lie on [expr {[llength $failing] - $scan_paths}] paths that miss setup at the slow corner\
        ($scan_paths more from scan_en left out)"
    set extents [wire_extents $::env(FLOW_ROUTE) $nets]
    set scale [$::block getDbUnitsPerMicron]
    dict for {name net} $nets {
        if {![dict exists $extents $name]} { puts "eco: $name has no wire, left alone"; continue }
        lassign [dict get $extents $name] wx1 wy1 wx2 wy2
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set px1 [tcl::mathfunc::min {*}$xs]
        set px2 [tcl::mathfunc::max {*}$xs]
        set py1 [tcl::mathfunc::min {*}$ys]
        set py2 [tcl::mathfunc::max {*}$ys]
        set mid_x [expr {($px1 + $px2) / 2.0}]
        set mid_y [expr {($py1 + $py2) / 2.0}]
        set sides [list [list [expr {$px1 - $wx1}] $wx1 $mid_y] [list [expr {$wx2 - $px2}] $wx2 $mid_y] \
            [list [expr {$py1 - $wy1}] $mid_x $wy1] [list [expr {$wy2 - $py2}] $mid_x $wy2]]
        lassign [lindex [lsort -real -decreasing -index 0 $sides] 0] reach x y
        if {$reach < $::detour_reach * $scale} {
            if {[dict exists $slew_nets $name]} {
                puts "eco: $name reaches [expr {$reach / $scale}] um beyond its pins, left alone"
            }
            continue
        }
        set location [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]]
        set buffer [insert_buffer -net [get_full_name [sta::db_net_to_sta $net]] -buffer_cell $::detour_buffer \
            -location $location -buffer_name detour -net_name detour]
        puts "eco: $name goes [expr {$reach / $scale}] um round, repeater [get_full_name $buffer] at $location um"
    }
}

report_eco before

remove_fillers
lassign [layout_state] insts_before nets_before

global_route -start_incremental
set step $::env(FLOW_ECO_STEP)
if {$step eq "repair"} {
    # Slew and load first, keeping the margins of the global route; then setup and recovery with the
    # clock tree as built (port budgets) and no new placement of the die; last hold.
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    # The setup repair's own options stand in a file of the layout tool's that the make file names.
    if {[info exists ::env(FLOW_ECO_REPAIR)]} {
        source $::env(FLOW_ECO_REPAIR)
    } else {
        repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin 0.0
} elseif {$step eq "detours"} {
    repeat_detours
} else {
    error "eco: unknown step $step"
}
report_eco repaired

# Only the cells that the repair added, resized or moved are legalized; the others stay where they were
# routed.
lassign [layout_state] insts_after nets_after
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [dict get $insts_after $name]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed_insts $name
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# The wires of every net whose pins changed, or whose cells changed or moved, are taken up and routed anew.
lassign [layout_state] insts_placed nets_placed
set touched {}
foreach name $changed_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
dict for {name pins} $nets_placed {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
puts "eco: [llength $changed_insts] cells added, resized or moved; wires of $destroyed of [dict size $touched] touched nets taken up"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE AND FILL
detailed_route -verbose 1
filler_placement $filler_cells
connect_supplies
check_placement
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

save_stage $step

# HAND-OFF
set final $::env(FLOW_FINAL)
file mkdir $final
write_def $final/malatya_vpc.def
write_verilog -remove_cells $filler_cells $final/malatya_vpc.v
