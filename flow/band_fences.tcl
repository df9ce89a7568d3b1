# BAND FENCES
# Wires between bands go round the macro rows through the west opening, which the placer does not see, and
# without fences it left some lanes on the far side of a pair of rows from their banks. Every unit of a
# band is therefore fenced into its band, over the full width of the core, for global placement alone.
# The clock gates stay at the root, and the strips of the wide banks' read registers are cut out.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $scale)}]

# Macro rows from north to south, a pair of rows counting as one.
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
}
set rows {}
foreach span [lsort -integer -decreasing -index 1 $spans] {
    lassign $span low high
    if {[llength $rows] && $high >= [lindex $rows end 0] - round($macro_back_gap * $scale) - $halo} {
        lassign [lindex $rows end] row_low row_high
        lset rows end [list [expr {min($row_low, $low)}] [expr {max($row_high, $high)}]]
    } else {
        lappend rows [list $low $high]
    }
}

# Boxes of the fences that stand already.
set taken {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}

set fenced 0
for {set band 1} {[info exists band_units_$band] && $band < [llength $rows]} {incr band} {
    set top [expr {[lindex $rows [expr {$band - 1}] 0] - $halo}]
    set bottom [expr {[lindex $rows $band 1] + $halo}]

    # The band in columns, each without the fenced strips at its edges.
    set edges [list [$core xMin] [$core xMax]]
    foreach box $taken {
        lassign $box x1 y1 x2 y2
        if {$y2 > $bottom && $y1 < $top} { lappend edges $x1 $x2 }
    }
    set edges [lsort -integer -unique $edges]
    set region [odb::dbRegion_create $block "band_$band"]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        if {$left < [$core xMin] || $right > [$core xMax]} continue
        set low $bottom
        set high $top
        foreach box $taken {
            lassign $box x1 y1 x2 y2
            if {$x1 > $left || $x2 < $right || $y2 <= $low || $y1 >= $high} continue
            if {$y1 <= $low} { set low $y2 } else { set high $y1 }
        }
        if {$low < $high} { odb::dbBox_create $region $left $low $right $high }
    }

    set group [odb::dbGroup_create $region "band_$band"]
    set units [set band_units_$band]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
        set name [string map {\\ ""} [$inst getName]]
        foreach unit $units {
            if {[string first "$unit." $name] == 0} {
                $group addInst $inst
                incr fenced
                break
            }
        }
    }
    puts [format "band fences: band %d from %.1f to %.1f um in %d boxes" $band [expr {double($bottom) / $scale}] \
        [expr {double($top) / $scale}] [llength [$region getBoundaries]]]
}
puts "band fences: $fenced cells fenced"
