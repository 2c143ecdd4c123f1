# Rows and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set spine_height [expr {$::env(SPINE_HEIGHT_UM)}]
set slice_height [expr {($die_height - $spine_height) / 2}]

# Keep rows in the spine only
# Cells in the channels and beside the slices would sit between VDD_PB straps, so
# every spine cell, clamps included, is placed in the strip between the slice rows.
set spine_bottom [expr {round(($slice_height + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set spine_top [expr {round(($slice_height + $spine_height - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "Removed $removed rows outside the spine, kept [llength [$block getRows]]"

# Insert taps and end caps
tapcell \
    -distance 25 \
    -halo_width_x 0 \
    -halo_width_y 0 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)
