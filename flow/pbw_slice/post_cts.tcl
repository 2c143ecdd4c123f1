# Clock tree hook

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the clock port beside its pin
# Without it the port drives the roots of the tree's two first branches over
# about 900 ohm of wire, which the slice's timing view can only lump as
# 8.6 fF on its clock pin. In flat timing of run clean_release13 the top's
# driver of that pin read 2.4 ps faster on the routed wire than on the view,
# and the view's clock-to-output arcs were read at a slower pin slew: hold
# at the slice outputs read up to 5.4 ps better on the views. With a buffer
# beside the pin, the view's pin is one buffer input and a short wire.
# It goes in after the tree is built: put in ahead of it, the tree builder
# balanced a deeper tree below it (the registers' mean arrival 56 ps later,
# 383 more hold buffers on the placement of run clean_release13).
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_master [[ord::get_db] findMaster $::env(PBW_CLOCK_PORT_BUFFER)]
if {$port_master eq "NULL"} {
  error "post_cts: no master $::env(PBW_CLOCK_PORT_BUFFER)"
}
set loads [$port_net getITerms]
if {[llength $loads] == 0} {
  error "post_cts: the clock port drives nothing"
}
set port_buffer [odb::dbInst_create $block $port_master clkbuf_port_clk]
set buffered [odb::dbNet_create $block clknet_port_clk]
$buffered setSigType CLOCK
$port_net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $buffered
}
foreach iterm [$port_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $port_net
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $buffered
  }
}
# The pin is on the top edge: the buffer goes in the top row below it.
set pin_box [$port getBBox]
set core [$block getCoreArea]
set x [expr {[$pin_box xMin] - [$port_master getWidth] / 2}]
set y [expr {[$core yMax] - [$port_master getHeight]}]
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
global_connect
detailed_placement
set placed [$port_buffer getLocation]
puts [format "post_cts: clock port buffer %s at (%.2f, %.2f) um for %d loads, pin at (%.2f, %.2f) um" \
  [$port_master getName] [expr {[lindex $placed 0] / double($dbu)}] [expr {[lindex $placed 1] / double($dbu)}] \
  [llength $loads] [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]

# Take a cell's clock input net
# A clock gate's first connected input can be its enable, so only clock nets count.
proc clock_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_register {master_name} {
  return [expr {[string match *DFF* $master_name] || [string match SDF* $master_name]}]
}

# Collect the ungated register tree
# Nets reached from the clock port through buffers and inverters only, so that
# no register-file clock is hung behind another gate.
set root [[$block findBTerm clk] getNet]
set ungated [dict create [$root getName] $root]
set frontier [list $root]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [is_register $master] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $ungated [[$output getNet] getName]]} {
          dict set ungated [[$output getNet] getName] [$output getNet]
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# Balance the register gates' branches
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PBW_SDC_FILE)
source $::env(PBW_SCRIPTS)/balance_gates.tcl

# Find each ungated net's clock arrival
# Arrivals are read at the slow corner on the net's driver output, before any
# register-file gate hangs on the tree, with the constraints of a built tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PBW_SDC_FILE)
sta::worst_slack_cmd max
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}
set candidates {}
dict for {name net} $ungated {
  set arrival [net_arrival $net]
  if {$arrival eq ""} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set location [list 0 0]
  } else {
    set location [[$driver getInst] getLocation]
  }
  lappend candidates [list $net $arrival {*}$location]
}
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - $::env(PBW_REGFILE_CLOCK_LEAD)}]
puts "post_cts: [llength $candidates] ungated nets, registers' mean [format %.1f $register_mean] ps, register-file pin target [format %.1f $target] ps"

# Hang each register-file gate on the register tree
# Each gate's clock input joins the ungated net whose arrival, plus the gate's
# and its buffer's delay, best meets the target, with 0.3 ps for each um of
# wire. The gate drives its pin through a buffer of its own: an ICGx1 alone
# gives a 25 fF macro clock pin over 200 ps of slew. The pins are timed ahead
# of the registers because the register files' inputs have 50 ps of hold time
# in their Liberty; a pin 70 ps after the flops once cost about a thousand
# hold buffers.
set buffer_master [[ord::get_db] findMaster $::env(PBW_REGFILE_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "post_cts: no master $::env(PBW_REGFILE_CLOCK_BUFFER)"
}

proc pick_source {candidates x y delay target dbu} {
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival + $delay - $target) + 0.3 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

set gate_delay $::env(PBW_REGFILE_GATE_DELAY)
foreach {gate iterm old_net} $::register_file_gates {
  set pin_box [$iterm getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  lassign [pick_source $candidates $x $y $gate_delay $target $dbu] source_net source_arrival

  # Drive the pin from a buffer behind the gate
  set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  set gate_net [$iterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_regfile_$name]
  set net [odb::dbNet_create $block clknet_regfile_$name]
  $net setSigType CLOCK
  $gate_net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $gate_net
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm disconnect
  $iterm connect $net
  [$gate findITerm CLK] connect $source_net

  # Place the gate and its buffer beside the pin
  $buffer setLocation [expr {$x - 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {$x - 4 * $dbu}] $y
  $gate setPlacementStatus PLACED
  puts "post_cts: $name through [$gate getName] from [$source_net getName] at [format %.1f $source_arrival] ps"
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

# Compare the register-file clock pins with the registers
foreach {gate iterm old_net} $::register_file_gates {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    error "post_cts: no arrival of clk at $pin_name"
  }
  set arrival [sta::time_sta_ui [dict get $times clk slow]]
  puts "post_cts: $pin_name at [format %.1f $arrival] ps, [format %+.1f [expr {$arrival - $register_mean}]] ps from the registers' mean, target [format %+.1f [expr {$target - $register_mean}]] ps"
}

# Repair timing
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Check the register-file clocks
source $::env(PBW_SCRIPTS)/check_clock_gates.tcl
