# RUN ENABLE
# The out_ready port register drives the enable of every core register, gate and bank. It is moved to the
# east edge of the west opening, level with the middle band, where the three bands meet, so that its
# tree reaches each band without a wire round a pair of macro rows; the port's own path has the longer
# budget for that way.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set opening [$core xMax]
set pairs_top [$core yMin]
set pairs_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] >= [$core yMax] || [$box yMin] <= [$core yMin]} continue
    set opening [expr {min($opening, [$box xMin])}]
    set pairs_top [expr {max($pairs_top, [$box yMax])}]
    set pairs_bottom [expr {min($pairs_bottom, [$box yMin])}]
}

set hub_x [expr {$opening - round(($macro_halo + 20.0) * $scale)}]
set hub_y [expr {($pairs_top + $pairs_bottom) / 2}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_stall.ready_q* [$inst getName]]} continue
    $inst setLocation $hub_x $hub_y
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved != 1} { error "run enable: found $moved port registers of out_ready" }
puts [format "run enable: port register moved to (%.1f, %.1f)" [expr {double($hub_x) / $scale}] [expr {double($hub_y) / $scale}]]
