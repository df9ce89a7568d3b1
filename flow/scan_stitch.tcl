# SCAN CHAINS
# The flops are listed with their places, ordered into chains by flow/scan_chains.py, and joined from
# scan_in to scan_out through SCD.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set synchronizer {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    foreach prefix $synchronizers {
        if {[string match $prefix.* [$inst getName]]} { lappend synchronizer $inst }
    }
}
# The first stage feeds another synchronizer flop and is fed by none; its next stage is the flop it feeds.
# A later flop of the same wrapper is an ordinary flop.
set feeds {}
set fed {}
foreach inst $synchronizer {
    foreach other $synchronizer {
        if {[[$other findITerm D] getNet] eq [[$inst findITerm Q] getNet]} {
            dict set feeds [$inst getName] [$other getName]
            dict set fed [$other getName] 1
        }
    }
}
set follows {}
set next {}
dict for {name other} $feeds {
    if {[dict exists $fed $name]} continue
    dict set follows $name 1
    dict set next $other 1
}

set listing [file join $::env(FLOW_OUT) scan_flops.txt]
set out [open $listing w]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set role flop
    if {[dict exists $follows [$inst getName]]} {
        set role sync_first
    } elseif {[dict exists $next [$inst getName]]} {
        set role sync_next
    }

    # A flop whose reset pin is tied off is listed apart, so that no chain ends on it: its scan_out
    # would stay unknown after reset in functional mode. The tie may reach the pin through the buffers
    # and inverters of a repair, so the driver is followed back.
    set net [[$inst findITerm RESET_B] getNet]
    while {$role eq "flop" && $net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_tie* $master]} { set role held }
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    puts $out "[$inst getName] $x $y $role"
}
close $out

set order [file join $::env(FLOW_OUT) scan_chains.txt]
puts [exec python3 [file join [file dirname [info script]] scan_chains.py] $listing --chains [expr {int($scan_chains)}] -o $order]

set chains {}
set file [open $order]
while {[gets $file line] >= 0} {
    lassign $line chain position name
    dict lappend chains $chain $name
}
close $file

dict for {chain names} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_${chain}_$position"]
            $output connect $previous
        }
        incr position
    }

    # The scan output was tied low until now; its tie cell goes with the old net.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
        }
        if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
}
