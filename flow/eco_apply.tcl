source [file join [file dirname [info script]] common.tcl]
read_tree_stage $::env(FLOW_START)
source [file join [file dirname [info script]] route_layers.tcl]
set reports $::env(FLOW_OUT)
set block [ord::get_db_block]

# START STATE
# Every cell of the start layout is locked, so that nothing but the plan's own cells can move.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental

# THE PLAN
# flow/eco_cone.py writes it from the two netlists: cells to remove, nets and placed cells to add, and the
# pins to connect. Every net that loses or gains a pin is routed anew.
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched [$net getName] 1 }
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}

proc eco_remove {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $inst
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    odb::dbNet_create $::block $name
}

proc eco_cell {name master x y orient} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc eco_connect {name pin net_name} {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "eco: no net $net_name" }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

source $::env(FLOW_PLAN)

# Nets that the plan left with no pin at all go.
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}

# PLACEMENT AND FILL
# The plan puts each new cell into sites that fill or a removed cell held. Fill goes back only into the
# sites that are still empty.
check_placement -verbose
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# ROUTING
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, wires of $destroyed taken up, $emptied emptied nets removed"
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1
check_antennas -report_file $reports/eco1_antennas.rpt

# CHANGES AGAINST THE START
set moved 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "eco: start cell $name changed"
    }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
set summary [open $reports/eco1_changes.txt w]
puts $summary "cells added $added"
puts $summary "cells removed $removed"
puts $summary "start cells moved or resized $moved"
puts $summary "nets routed anew [dict size $touched]"
close $summary
puts [exec cat $reports/eco1_changes.txt]
# Sign-off's frozen check counts no fill, so the bounds on cells added and removed, fill included, are
# held here.
if {$moved > 0} { error "eco: $moved start cells moved or changed" }
if {$added > $::env(FLOW_ECO_MAX_ADDED)} { error "eco: $added cells added, more than $::env(FLOW_ECO_MAX_ADDED)" }
if {$removed > $::env(FLOW_ECO_MAX_REMOVED)} { error "eco: $removed cells removed, more than $::env(FLOW_ECO_MAX_REMOVED)" }

save_stage eco1

# HAND-OFF
set final $::env(FLOW_FINAL)
file mkdir $final
write_def $final/malatya_vpc.def
write_verilog -remove_cells $filler_cells $final/malatya_vpc.v
