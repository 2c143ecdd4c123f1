# Slice placement

set block [ord::get_db_block]
set channel [expr {$::env(SLICE_CHANNEL_UM)}]
set spine_end [expr {$::env(SPINE_END_UM)}]
set spine_height [expr {$::env(SPINE_HEIGHT_UM)}]

# Find the slices
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pbw_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    utl::error FLW 901 "Expected 8 pbw_slice instances, found [llength $slices]."
}
set master [[lindex $slices 0] getMaster]
set dbu [$block getDbUnitsPerMicron]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# Place two rows of four
# Slices 0 to 3 form the lower row in R0 and 4 to 7 the upper row in MX, west to
# east, so that every slice's port edge faces the spine.
foreach inst $slices {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
        utl::error FLW 902 "Cannot number slice [$inst getName]."
    }
    set column [expr {$index % 4}]
    set x [expr {$spine_end + $column * ($slice_width + $channel)}]
    if {$index < 4} {
        set y 0.0
        set orientation R0
    } else {
        set y [expr {$slice_height + $spine_height}]
        set orientation MX
    }
    puts "Place [$inst getName] at ($x, $y) $orientation"
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set outline [$inst getBBox]
    $inst setLocation [expr {2 * round($x * $dbu) - [$outline xMin]}] [expr {2 * round($y * $dbu) - [$outline yMin]}]
    $inst setPlacementStatus FIRM
}
