# UNIT CLOCK GATES
# Each core unit's gate is moved beside the clock pin, so that its gated tree starts at the root; the
# gates of the banks stay beside their macros, and the gates inside a unit and those named in the settings
# beside their registers.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set root_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set core [$block getCoreArea]
set root_x [expr {max([$core xMin], min($root_x, [$core xMax]))}]
set root_y [expr {max([$core yMin], min($root_y, [$core yMax]))}]

set unit_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [is_unit_gate $inst]} { lappend unit_gates $inst }
}

set column 0
set row 0
set pitch_x [expr {int(8.0 * $scale)}]
set pitch_y [expr {int(3.78 * $scale)}]
foreach inst $unit_gates {
    $inst setLocation [expr {$root_x + ($column - 2) * $pitch_x}] [expr {$root_y + (2 + $row) * $pitch_y}]
    $inst setPlacementStatus PLACED
    if {[incr column] == 5} { set column 0; incr row }
}
puts "clock gates: [llength $unit_gates] unit gates moved to the clock root"
