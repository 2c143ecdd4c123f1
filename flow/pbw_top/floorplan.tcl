# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set channel [expr {$::env(SLICE_CHANNEL_UM)}]
set spine_end [expr {$::env(SPINE_END_UM)}]
set spine_height [expr {$::env(SPINE_HEIGHT_UM)}]
set slice_height [expr {($die_height - $spine_height) / 2}]
set slice_width [expr {($die_width - 2 * $spine_end - 3 * $channel) / 4}]
puts "Die $die_width x $die_height um, slice $slice_width x $slice_height um, spine $spine_height um"

# Sort the ports by edge
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob -- $name {
        axi_* { lappend east $name }
        ring_* { lappend north $name }
        default { lappend west $name }
    }
}
puts "Ports: [llength $west] west, [llength $east] east, [llength $north] north"

# Keep west and east ports level with the spine
set spine_bottom [expr {$slice_height + 1.0}]
set spine_top [expr {$slice_height + $spine_height - 1.0}]
set_io_pin_constraint -pin_names $west -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $east -region right:$spine_bottom-$spine_top

# Put the ring ports over the channel between the second and third upper slices
set channel_west [expr {$spine_end + 2 * $slice_width + $channel + 1.0}]
set channel_east [expr {$spine_end + 2 * $slice_width + 2 * $channel - 1.0}]
set_io_pin_constraint -pin_names $north -region top:$channel_west-$channel_east

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

# Skip the floorplan's setup repair
# Before placement the paths are wire-load guesses and the clamp enable, with over a
# thousand loads, is not buffered yet, so the repair would only add area.
set ::env(SETUP_SLACK_MARGIN) -5000
