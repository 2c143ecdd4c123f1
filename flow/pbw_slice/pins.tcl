# Slice pin placement

# All signal pins go on the top edge, the spine side of the R0 copy, in one
# order of interface groups, evenly spread on M5 tracks. The mirrored copies
# then present every bit at the same x.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Order the ports by interface
set groups {
  {scan_in scan_en rst_n slice_id* cfg_strip_en}
  {bc_valid bc_base bc_data* bc_credit}
  {sts_ready sts_flushed clk}
  {ptr_valid ptr_index* ptr_taken}
  {blk_req blk_req_index* blk_grant}
  {blk_data*}
  {scan_out}
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set ordered {}
foreach group $groups {
  foreach pattern $group {
    set matched {}
    foreach name $ports {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend matched $name
      }
    }
    if {[regexp {\*$} $pattern]} {
      set matched [lsort -dictionary $matched]
    }
    lappend ordered {*}$matched
  }
}
foreach name $ports {
  if {$name ni $ordered} {
    lappend ordered $name
  }
}

# Spread the pins over the core's width on M5 tracks
set track_pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set first [expr {[$core xMin] + $dbu}]
set last [expr {[$core xMax] - $dbu}]
set step [expr {($last - $first) / double([llength $ordered] - 1)}]
set y [expr {double([$die yMax]) / $dbu}]
set index 0
foreach name $ordered {
  set x [expr {$first + $index * $step}]
  set x [expr {(round(($x - $track_offset) / double($track_pitch))) * $track_pitch + $track_offset}]
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size {0.024 0.24} -force_to_die_boundary
  incr index
}
puts "pins: [llength $ordered] signal pins on the top edge, [format %.3f [expr {$step / $dbu}]] um apart"
