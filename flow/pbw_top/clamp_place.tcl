# Clamp placement

# Each clamp is placed on a legal site in the three spine rows next to its
# slice, as close as it fits to the slice pin that feeds it, and fixed there
# before global placement. The placer then sees a pin-to-clamp net of about
# a micron and never buffers it, and the isolated net stays inside the slice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clamp_rows 3

# Find the spine rows and the taps in each
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {![string match CORE_WELLTAP* [[$inst getMaster] getType]] && ![string match ENDCAP* [[$inst getMaster] getType]]} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find the first free site at or after x in a row
proc free_site {x width blocked} {
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span start end
    if {$x < $end && $x + $width > $start} {
      set x $end
    }
  }
  return $x
}

set placed 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "pbw_slice"} continue
  set outline [$slice getBBox]

  # Take the rows nearest the slice's port edge
  if {[$slice getOrient] eq "R0"} {
    set near {}
    foreach item $rows {
      if {[lindex $item 0] >= [$outline yMax]} {
        lappend near [lindex $item 1]
      }
    }
  } else {
    set near {}
    foreach item [lreverse $rows] {
      if {[[[lindex $item 1] getBBox] yMax] <= [$outline yMin]} {
        lappend near [lindex $item 1]
      }
    }
  }
  set near [lrange $near 0 [expr {$clamp_rows - 1}]]
  if {[llength $near] < $clamp_rows} {
    utl::error FLW 911 "Too few spine rows beside [$slice getName] for its clamps."
  }

  # Collect the clamps in the order of their slice pins
  set clamps {}
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[string match AND2x*_ASAP7_* [[$inst getMaster] getName]]} {
        lappend clamps [list $pin_x $inst]
      }
    }
  }
  set clamps [lsort -integer -index 0 $clamps]

  # Put each clamp in the row that leaves it nearest its pin
  set cursor [lrepeat $clamp_rows 0]
  foreach item $clamps {
    lassign $item pin_x inst
    set width [[$inst getMaster] getWidth]
    set best_row -1
    set best_cost 0
    for {set index 0} {$index < $clamp_rows} {incr index} {
      set row [lindex $near $index]
      set site [[$row getSite] getWidth]
      lassign [$row getOrigin] row_x row_y
      set target [expr {$row_x + round(double($pin_x - $width / 2 - $row_x) / $site) * $site}]
      set x [expr {max($target, [lindex $cursor $index])}]
      set blocked [expr {[dict exists $fixed $row_y] ? [dict get $fixed $row_y] : {}}]
      set x [free_site $x $width $blocked]
      set cost [expr {abs($x - $target) + $index * $site}]
      if {$best_row < 0 || $cost < $best_cost} {
        set best_row $index
        set best_cost $cost
        set best_x $x
      }
    }
    set row [lindex $near $best_row]
    $inst setOrient [$row getOrient]
    $inst setLocation $best_x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    lset cursor $best_row [expr {$best_x + $width}]
    dict lappend fixed [lindex [$row getOrigin] 1] [list $best_x [expr {$best_x + $width}]]
    incr placed
  }
}

# Check that every clamp was found
set expected 0
foreach inst [$block getInsts] {
  if {[string match AND2x*_ASAP7_* [[$inst getMaster] getName]] && [string match *u_clamp* [$inst getName]]} {
    incr expected
  }
}
puts "Placed $placed clamps beside the slices, of $expected clamp cells"
if {$placed != $expected} {
  utl::error FLW 912 "[expr {$expected - $placed}] clamps are not fed by a slice pin."
}
