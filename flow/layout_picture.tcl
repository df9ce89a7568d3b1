# RELEASE PICTURE SETTINGS
# The release picture script sets the layers and cells to draw and measures the span of pins on each
# side. Its image step is held back while it runs, and its rulers are cleared, because a ruler prints
# its length without a unit and the text runs past the frame near a corner.
rename save_image save_layout_image
proc save_image {args} {}
source [file join [file dirname [info script]] picture.tcl]
rename save_image {}
rename save_layout_image save_image
gui::clear_rulers

set pixel [expr {$width / $::env(PICTURE_WIDTH)}]
set height [expr {[$die yMax] / double($scale)}]
set margin [expr {12 * $pixel}]
set gap [expr {5 * $pixel}]

# Labels outlined in black, to read over cells and straps
proc add_outlined_label {x y anchor color size text} {
    global pixel
    foreach {dx dy} {-1 -1 -1 0 -1 1 0 -1 0 1 1 -1 1 0 1 1} {
        set position [list [expr {$x + $dx * $pixel}] [expr {$y + $dy * $pixel}]]
        add_label -position $position -anchor $anchor -color black -size $size $text
    }
    add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
}

# MARKED CELLS
# A standard cell is narrower than one pixel at this width, so every marked cell also gets a dot.
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
    set file [open $::env(PICTURE_MARK)]
    set marked {}
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} { lappend marked [string trim $line] }
    }
    close $file
    if {[llength $marked] == 0} { error "picture: no cell names in $::env(PICTURE_MARK)" }

    set bounds {}
    foreach name $marked {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "picture: no instance $name in $::env(PICTURE_DEF)" }
        gui::highlight_inst $name 0
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
        add_outlined_label $x $y center "#00ff00" 8 \u25cf
        if {$bounds eq ""} {
            set bounds [list $x $y $x $y]
        } else {
            lassign $bounds left bottom right top
            set bounds [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
        }
    }

    # Count above the group, or below it near the top edge
    lassign $bounds left bottom right top
    if {$top + $margin + $gap < $height} {
        set y [expr {$top + $gap}]
        set vertical bottom
    } else {
        set y [expr {$bottom - $gap}]
        set vertical top
    }
    set what "marked cells"
    if {[info exists ::env(PICTURE_MARK_TEXT)] && $::env(PICTURE_MARK_TEXT) ne ""} { set what $::env(PICTURE_MARK_TEXT) }
    set text "[llength $marked] $what"
    if {($left + $right) / 2 < $width / 2} {
        add_outlined_label $left $y "$vertical left" "#00ff00" 12 $text
    } else {
        add_outlined_label $right $y "$vertical right" "#00ff00" 12 $text
    }
}

# PIN SIDES
# Each span is drawn as three rulers in a highlight group with the rulers themselves hidden, which shows
# their lines without the length text. The labels are anchored inward, so they stay inside the frame.
dict for {side span} $spans {
    lassign $span low high

    # Bar along the edge
    foreach offset {1 2 3} {
        set across [expr {$offset * $pixel}]
        switch $side {
            west { gui::add_ruler $across $low $across $high }
            east { gui::add_ruler [expr {$width - $across}] $low [expr {$width - $across}] $high }
            south { gui::add_ruler $low $across $high $across }
            north { gui::add_ruler $low [expr {$height - $across}] $high [expr {$height - $across}] }
        }
    }

    # Name and span, inside the frame
    set text [format "%s: %s, %.1f um" $side [dict get $names $side] [expr {$high - $low}]]
    set middle [expr {($low + $high) / 2}]
    if {$side in {west east}} {
        set y [expr {min(max($middle, $margin), $height - $margin)}]
        if {$side eq "west"} {
            add_outlined_label $gap $y "left center" white 12 $text
        } else {
            add_outlined_label [expr {$width - $gap}] $y "right center" white 12 $text
        }
    } else {
        set vertical [expr {$side eq "south" ? "bottom" : "top"}]
        set y [expr {$side eq "south" ? $gap : $height - $gap}]
        if {$middle < $width / 2} {
            add_outlined_label [expr {max($low, $gap)}] $y "$vertical left" white 12 $text
        } else {
            add_outlined_label [expr {min($high, $width - $gap)}] $y "$vertical right" white 12 $text
        }
    }
}
select -type Ruler -highlight 1
gui::set_display_controls "Rulers" visible false

save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
