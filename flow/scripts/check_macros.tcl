# Macro legality check

# Every block instance must be placed and fixed, lie inside the core, sit on
# the placement grid (sites in x, rows in y) and overlap no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign [$row getOrigin] row_x row_y
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults {}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  error "macro check: the design has no macro"
}

# Check each macro alone
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {([$box xMin] - $row_x) % $site_width || ([$box yMin] - $row_y) % $row_height} {
    lappend faults "$name is off the placement grid"
  }
}

# Check each pair for overlap
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

foreach fault $faults {
  puts "macro check: $fault"
}
if {[llength $faults]} {
  error "macro check: [llength $faults] faults"
}
puts "macro check: [llength $macros] macros placed legally"
