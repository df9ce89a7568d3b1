# RESET RELEASE REGISTERS
# The release registers share their reset and clock nets, so global placement draws them together, far
# from some of the units that they release, and the way round the macro rows then makes their nets long.
# Each register and its test-mode select move to the middle of the registers that its branch resets.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Reset pins that a release register reaches, through the test-mode select and the buffers that
# placement may have put on the way, and the cells on that way next to the register.
proc branch_sinks {net depth} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend sinks $inst
        } elseif {$depth < 8 && ![$master isBlock] && ![string match sg13g2_*df* [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set sinks [concat $sinks [branch_sinks [$output getNet] [expr {$depth + 1}]]]
                }
            }
        }
    }
    return $sinks
}

set moved 0
foreach inst [$block getInsts] {
    if {![string match u_reset_sync.release_q* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    set sinks [branch_sinks $net 0]
    set near {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            lappend near [$iterm getInst]
        }
    }
    if {[llength $sinks] == 0} { error "reset release: [$inst getName] reaches no reset pin" }

    set xs {}
    set ys {}
    foreach sink $sinks {
        set box [$sink getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set middle [expr {[llength $sinks] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    foreach cell [concat [list $inst] $near] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    incr moved
    puts [format "reset release: %s and %d cells to (%.1f, %.1f), %d reset pins" [$inst getName] [llength $near] \
        [expr {double($x) / $scale}] [expr {double($y) / $scale}] [llength $sinks]]
}
if {$moved == 0} { error "reset release: no release registers" }
