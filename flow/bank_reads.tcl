# READ REGISTERS OF THE WIDE BANKS
# A 512x32 read leaves well under a nanosecond after the bank's clock-to-output, so every register that a
# wide bank's read data reaches, functional or BIST, is fenced into a strip beside the pins of its banks.
# A register read from two banks takes the strip that spans both.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set depth [expr {round(($macro_halo + $read_fence_depth) * $scale)}]
set strips {}
foreach macro [get_cells -hierarchical * -filter "ref_name == $wide_bank"] {
    set box [[$block findInst [get_full_name $macro]] getBBox]
    if {[[$block findInst [get_full_name $macro]] getOrient] eq "R0"} {
        set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } else {
        set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    foreach register [get_fanout -from [get_pins [get_full_name $macro]/B_DOUT*] -endpoints_only -only_cells] {
        set name [get_full_name $register]
        if {[dict exists $strips $name]} {
            lassign [dict get $strips $name] x1 y1 x2 y2
            lassign $strip u1 v1 u2 v2
            set strip [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
        }
        dict set strips $name $strip
    }
}

set fences {}
dict for {name strip} $strips {
    if {![dict exists $fences $strip]} {
        set region [odb::dbRegion_create $block "bank_reads_[dict size $fences]"]
        odb::dbBox_create $region {*}$strip
        dict set fences $strip [odb::dbGroup_create $region "bank_reads_[dict size $fences]"]
    }
    [dict get $fences $strip] addInst [$block findInst $name]
}
puts "bank reads: [dict size $strips] registers fenced in [dict size $fences] strips"
