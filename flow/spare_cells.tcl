# SPARE CELL CLUSTERS
# A cluster stands at each point of a regular grid over the core that falls on free rows: clear of the
# macros by more than their halo, off the placement blockages of the gaps, and clear of the signal pins.
# A point that misses is moved by whole rows and by steps along the row, and dropped if none serves.
set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $lines}]

# OBSTACLES
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($scale) - $spare_macro_clearance}] \
        [expr {[$box yMin] / double($scale) - $spare_macro_clearance}] \
        [expr {[$box xMax] / double($scale) + $spare_macro_clearance}] \
        [expr {[$box yMax] / double($scale) + $spare_macro_clearance}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
        [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend obstacles [list [expr {[$box xMin] / double($scale) - $spare_pin_clearance}] \
                [expr {[$box yMin] / double($scale) - $spare_pin_clearance}] \
                [expr {[$box xMax] / double($scale) + $spare_pin_clearance}] \
                [expr {[$box yMax] / double($scale) + $spare_pin_clearance}]]
        }
    }
}

# ROWS
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict lappend row_spans $y [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - $y}]
}
set row_bottoms [lsort -integer [dict keys $row_spans]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The cells of a cluster share two rows, the widest first, each to the row with less width so far.
set halves {{} {}}
set widths {0 0}
set masters {}
foreach name $spare_cluster { lappend masters [$db findMaster $name] }
set input_count 0
foreach master $masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr input_count }
    }
}
set ties [expr {int(ceil($input_count / double($spare_tie_fanout)))}]
set tie_master [$db findMaster $spare_tie]
set members {}
set index 0
foreach master $masters { lappend members [list u$index $master]; incr index }
for {set index 0} {$index < $ties} {incr index} { lappend members [list tie$index $tie_master] }
foreach member [lsort -decreasing -integer -index 2 [lmap member $members { list {*}$member [[lindex $member 1] getWidth] }]] {
    set half [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list [lrange $member 0 1]]]
    lset widths $half [expr {[lindex $widths $half] + [lindex $member 2]}]
}
set cluster_width [tcl::mathfunc::max {*}$widths]

proc spare_row_orient {bottom x0 x1} {
    if {![dict exists $::row_spans $bottom]} { return "" }
    foreach span [dict get $::row_spans $bottom] {
        lassign $span low high orient
        if {$low <= $x0 && $high >= $x1} { return $orient }
    }
    return ""
}

proc spare_free {x0 y0 x1 y1} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# PLACES
set steps {0}
for {set step 1} {$step <= $spare_search_steps} {incr step} { lappend steps $step [expr {-$step}] }
set clusters 0
set spare_cells 0
set spare_area 0.0
set dropped {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x - $cluster_width / 2.0 / $scale}]
        set y [expr {$core_y0 + ($line + 0.5) * $pitch_y}]
        set start [expr {[lsearch -integer -bisect $row_bottoms [expr {int($y * $scale)}]]}]
        set found {}
        foreach row_step $steps {
            set bottom_index [expr {$start + $row_step}]
            if {$bottom_index < 0 || $bottom_index + 1 >= [llength $row_bottoms]} continue
            set bottom [lindex $row_bottoms $bottom_index]
            set top [lindex $row_bottoms [expr {$bottom_index + 1}]]
            if {$top - $bottom != $row_height} continue
            foreach x_step $steps {
                set left [expr {int(round(($x + $x_step * $spare_search_step) * $scale / $site_width)) * $site_width}]
                set right [expr {$left + $cluster_width}]
                set lower_orient [spare_row_orient $bottom $left $right]
                set upper_orient [spare_row_orient $top $left $right]
                if {$lower_orient eq "" || $upper_orient eq ""} continue
                if {![spare_free [expr {$left / double($scale)}] [expr {$bottom / double($scale)}] \
                        [expr {$right / double($scale)}] [expr {($top + $row_height) / double($scale)}]]} continue
                set found [list $left $bottom $lower_orient $top $upper_orient]
                break
            }
            if {$found ne ""} break
        }
        if {$found eq ""} {
            lappend dropped [format "(%.0f, %.0f)" $x $y]
            continue
        }

        # CELLS AND TIES
        lassign $found left bottom lower_orient top upper_orient
        set prefix [format "spare_r%02d_c%02d" $line $column]
        set tie_nets {}
        foreach half {0 1} row_bottom [list $bottom $top] orient [list $lower_orient $upper_orient] {
            set at $left
            foreach member [lindex $halves $half] {
                lassign $member suffix master
                set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
                $inst setOrient $orient
                $inst setLocation $at $row_bottom
                $inst setPlacementStatus FIRM
                set at [expr {$at + [$master getWidth]}]
                incr spare_cells
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($scale * $scale)}]
            }
        }
        for {set index 0} {$index < $ties} {incr index} {
            set net [odb::dbNet_create $block ${prefix}_lo$index]
            [[$block findInst ${prefix}_tie$index] findITerm L_LO] connect $net
            lappend tie_nets $net
        }
        set pin 0
        for {set index 0} {$index < [llength $masters]} {incr index} {
            foreach iterm [[$block findInst ${prefix}_u$index] getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                $iterm connect [lindex $tie_nets [expr {$pin / $spare_tie_fanout}]]
                incr pin
            }
        }
        incr clusters
    }
}
puts [format "spare cells: %d clusters of %d cells and %d ties on a %.1f x %.1f um grid, %d cells, %.0f um2" \
    $clusters [llength $masters] $ties $pitch_x $pitch_y $spare_cells $spare_area]
if {$dropped ne ""} { puts "spare cells: no free place near [join $dropped {, }]" }
