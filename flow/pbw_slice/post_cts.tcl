# Clock tree hook

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf buffers
# A leaf buffer drives the clock pins of flops.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match *DFF* $load] || [string match SDF* $load])} {
      lappend leaves [$driver getInst]
      break
    }
  }
}
puts "post_cts: [llength $leaves] leaf buffers"

# Hang each register file on the register tree
# Each register file clock pin gets its own buffer, driven from the net two
# levels above the nearest leaf buffer. A 25 fF macro clock pin on a leaf
# arrived 70 ps after the flops and cost about a thousand hold buffers on the
# macro inputs, which also have 50 ps of hold time in their Liberty.
set levels_above_leaf 2
set buffer_master [[ord::get_db] findMaster BUFx10_ASAP7_75t_L]

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

foreach {iterm net_name} $::register_file_clock_pins {
  set pin_box [$iterm getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # Climb the tree
  set source_net [input_net $nearest]
  for {set level 1} {$level < $levels_above_leaf} {incr level} {
    set driver [$source_net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source_net [input_net [$driver getInst]]
  }

  # Add the buffer beside the pin
  set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_regfile_$name]
  set net [odb::dbNet_create $block clknet_regfile_$name]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $source_net
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation [expr {$x - 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $name from [$source_net getName], nearest leaf [$nearest getName]"
}
global_connect
detailed_placement

# Read the constraints again
# Port delays count from the mean clock arrival, which exists only once the
# tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PBW_SDC_FILE)
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair timing
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
