set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(SPARE_BUILD)
set_thread_count 4

# LAYOUT AND PARASITICS
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
foreach master $macro_masters { read_lef $refs/sg13g2_sram/lef/$master.lef }
# The platform's Liberty, which sign-off times the cells with.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters { read_liberty $refs/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }
read_def $build/flow/final/malatya_vpc.def
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
read_spef $build/flow/extract2/run/parasitics/slow_1p08V_125C.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYER RC
# Per micron of a minimum-width wire, with the slow corner's 12% more capacitance.
foreach name {Metal2 Metal3} {
    set layer [[ord::get_db_tech] findLayer $name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set resistance [expr {[$layer getResistance] / $width}]
    set capacitance [expr {1.12 * ([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance])}]
    puts [format "RC %s %.3f ohm/um %.4f fF/um" $name $resistance [expr {$capacitance * 1000}]]
}

# CANDIDATE NETS
# Signal nets driven by a drive-strength 1 gate of the kinds a spare cluster holds, with one or two loads
# and pins spread over 180 to 220 um.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} { continue }
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {$driver eq "" || [llength $loads] < 1 || [llength $loads] > 2} { continue }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(inv|buf|nand2|nor2|a21oi|o21ai|a22oi|mux2|xor2|xnor2)b?_1$} $master]} { continue }
    set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$hpwl < 180 || $hpwl > 220} { continue }
    lappend candidates [list [expr {abs($hpwl - 200)}] $hpwl $net $driver $loads]
}
puts "CANDIDATES [llength $candidates]"
if {[llength $candidates] == 0} {
    puts "Error: no net of 180 to 220 um with a drive-strength 1 driver"
    exit 1
}
foreach candidate $candidates {
    incr by_master([[[[lindex $candidate 3] getInst] getMaster] getName])
}
foreach master [lsort [array names by_master]] {
    puts "CANDIDATES $master $by_master($master)"
}

# DRIVER AND WIRE DELAY
# Slew and delay on the line of a pin, and the slew on the line before it.
proc path_line {report pin} {
    set before -
    set slew -
    foreach line [split $report "\n"] {
        regexp {([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[v^] } $line -> slew delay time
        if {[string first " $pin (" $line] >= 0} {
            return [list $slew $delay $before]
        }
        set before $slew
    }
    return {}
}

# For each driver cell, the timed net nearest 200 um. The worst path through each load is reported in
# full, and its driver and load lines give the figures.
foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate offset hpwl net driver loads
    set master [[[$driver getInst] getMaster] getName]
    if {[info exists timed($master)]} { continue }
    set output [get_pins [pin_name $driver]]
    report_wire_length -net [$net getName] -detailed_route
    report_net -digits 4 [$net getName]
    foreach load $loads {
        set input [get_pins [pin_name $load]]
        sta::redirect_string_begin
        report_checks -unconstrained -through $output -through $input -fields {slew cap input_pins} -digits 4
        set report [sta::redirect_string_end]
        puts $report
        if {[string match "*No paths found*" $report]} {
            puts "DELAY [get_full_name $output] $master to [get_full_name $input] no timed path"
            continue
        }
        set timed($master) 1
        lassign [path_line $report [get_full_name $output]] output_slew cell_delay driver_slew
        lassign [path_line $report [get_full_name $input]] load_slew wire_delay
        puts [format "DELAY %s %s hpwl %.1f um loads %d slew in %s cell %s ns slew out %s wire %s ns to %s slew %s" \
            [get_full_name $output] $master $hpwl [llength $loads] $driver_slew $cell_delay $output_slew \
            $wire_delay [get_full_name $input] $load_slew]
    }
}

# CLOCK LEAF NETS
# A leaf net drives register clock pins. A spare flop can join one that has fewer sinks than the
# fanout limit of 8.
set fanout_limit 8
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} { dict set leaves [$net getName] $net }
}

set spare_nets 0
set spare_points {}
foreach net [dict values $leaves] {
    set sinks 0
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
    }
    incr histogram($sinks)
    if {$sinks < $fanout_limit} {
        incr spare_nets
        lappend spare_points {*}$points
    }
}
puts "LEAF NETS [dict size $leaves], with fewer than $fanout_limit sinks $spare_nets"
if {$spare_nets == 0} {
    puts "Error: no clock leaf net with spare fanout"
    exit 1
}
foreach sinks [lsort -integer [array names histogram]] {
    puts "LEAF SINKS $sinks nets $histogram($sinks)"
}

# REACH FROM A 150 UM GRID
# Points over a macro are counted apart, because no spare cell can sit there.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set pitch [expr {150 * $dbu}]
set core [$block getCoreArea]
puts [format "CORE %.1f x %.1f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
foreach group {all logic} {
    set worst($group) 0
    set sum($group) 0
    set count($group) 0
}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $pitch} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $pitch} {
        set nearest inf
        foreach point $spare_points {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        set groups all
        set over_macro 0
        foreach box $macros {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set over_macro 1 }
        }
        if {!$over_macro} { lappend groups logic }
        foreach group $groups {
            if {$nearest > $worst($group)} {
                set worst($group) $nearest
                set worst_at($group) [format "(%.0f, %.0f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
            set sum($group) [expr {$sum($group) + $nearest}]
            incr count($group)
        }
    }
}
foreach group {all logic} {
    puts [format "REACH %s grid points %d, nearest spare leaf pin max %.1f um at %s, mean %.1f um" $group \
        $count($group) [expr {double($worst($group)) / $dbu}] $worst_at($group) \
        [expr {double($sum($group)) / $count($group) / $dbu}]]
}
