# Top picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Hide the grid and the wiring
# Every layer is hidden, rails and straps included, so cells show as outlines
# and the slices as their abstracts.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible false

# Colour the spine's units
# Only registers and kit cells keep their unit's name after flat synthesis,
# so the colours mark where each unit's registers sit.
set groups {
  {u_input* u_broadcast*}
  {u_allocator*}
  {u_arbiter* u_merge*}
  {u_axi_master*}
  {u_ring_node* u_config_crossing* u_status_crossing*}
  {u_pass_control* u_power_control* u_clock_gate* u_*reset_sync*}
  {u_clamp*}
}
set colour 0
foreach patterns $groups {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $colour
  }
  incr colour
}
gui::clear_selections

# Save the whole die
puts "Writing $::env(PICTURE_PNG)"
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 1600 $::env(PICTURE_PNG)

# Save the spine alone, at a readable scale
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set spine_bottom [expr {[tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]] / double($dbu) - 3.0}]
set spine_top [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]] / double($dbu) + 3.0}]
set spine_png [file rootname $::env(PICTURE_PNG)]_spine.png
puts "Writing $spine_png"
save_image -area [list 0 $spine_bottom [expr {double([$die xMax]) / $dbu}] $spine_top] \
  -width 4000 $spine_png
