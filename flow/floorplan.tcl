source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design malatya_vpc
tool_setup
read_flow_sdc

# PLAN
set plan [file join $::env(FLOW_OUT) plan.tcl]
set liberty $refs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_lefs [lmap master $macro_masters { list --lef $refs/sg13g2_sram/lef/$master.lef }]
puts [exec python3 [file join [file dirname [info script]] floorplan.py] $::env(FLOW_NETLIST) \
    --settings $settings_file --liberty $liberty {*}[join $macro_lefs] -o $plan]
source $plan

# CORE AND TRACKS
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set block [ord::get_db_block]
foreach place $macro_places {
    lassign $place name orientation x y
    if {[$block findInst $name] eq "NULL"} { error "floorplan: no macro $name" }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# KEEP-OUTS
# Rows are cut around every macro, and the narrow gaps inside a row of macros and between the back-to-back
# rows are blocked, so that no cell is stranded where only a macro's power straps reach.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach box $macro_gaps {
    create_blockage -region $box
}

# The gaps stay open to routing in every stage. They hold a few tracks each, which the global router counts
# itself; closed during the ECO, the nets that it routed anew went round the rows through the west opening
# (four wires of about 0.8 pF on one path of the trial so_eco4).

# PINS
# Each signal pin takes its layer and shape from the frozen abstract. A port that the abstract lacks, or a
# pin of the abstract that the netlist lacks, stops the floorplan.
set pin_shapes [dict create]
set handle [open $frozen_pin_lef]
set pin ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set layer ""
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        dict set pin_shapes $pin [list $layer $x0 $y0 $x1 $y1]
        set pin ""
    }
}
close $handle
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set frozen [lsort [dict keys $pin_shapes]]
if {$ports ne $frozen} { error "floorplan: the ports differ from the pins of $frozen_pin_lef" }
dict for {name shape} $pin_shapes {
    lassign $shape layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "pins: [dict size $pin_shapes] placed from $frozen_pin_lef"

# Each frozen pin must still lie on its side of the die and within that side's span of the plan.
set die_right [lindex $die_area 2]
foreach region $pin_regions {
    lassign $region side low high layer patterns
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lassign [dict get $pin_shapes [get_full_name $port]] pin_layer x0 y0 x1 y1
            set along [expr {$side eq "bottom" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
            set edge [dict get [dict create left [expr {$x0 == 0}] right [expr {$x1 == $die_right}] bottom [expr {$y0 == 0}]] $side]
            if {!$edge || $pin_layer ne $layer || $along < $low || $along > $high} {
                error "floorplan: pin [get_full_name $port] is not on the $side side within $low to $high um on $layer"
            }
        }
    }
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# SPARE CELLS
source [file join [file dirname [info script]] spare_cells.tcl]

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

save_stage floorplan
