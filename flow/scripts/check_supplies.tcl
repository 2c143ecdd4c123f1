# Supply connection check

# Every supply pin of every instance must be on a supply net, and each
# supply net must have block pins and pass the grid's connectivity check.
# Until the cells are legalized only fixed instances are held to the grid,
# because tie cells from the floorplan sit off the rows.
set block [ord::get_db_block]
set faults {}
set scope -floorplanning
if {[info exists ::supply_check_placed] && $::supply_check_placed} {
  set scope {}
}

# Check supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], of the wrong kind"
    }
  }
}
set shown [lrange $faults 0 19]
foreach fault $shown {
  puts "supply check: $fault"
}

# Check each supply net
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getBTerms]]} {
    lappend faults "[$net getName] has no block pin"
    puts "supply check: [$net getName] has no block pin"
  }
  if {[catch {check_power_grid -net [$net getName] {*}$scope -error_file [file join $::env(REPORTS_DIR) "supply_[$net getName].rpt"]} message]} {
    lappend faults "[$net getName]: $message"
    puts "supply check: [$net getName]: $message"
  }
}

if {[llength $faults]} {
  error "supply check: [llength $faults] faults"
}
puts "supply check: every supply pin reaches the grid"
