# Slice floorplan and scan check

# Usage, from the project root:
#   openroad -exit -no_init scripts/check_floorplan.tcl
# FLOORPLAN_ODB and FLOORPLAN_CONFIG name another database or flow
# configuration, such as a copy under build/ made wrong on purpose.
set root [pwd]
set odb_file $root/build/pbw_slice/results/asap7/pbw_slice/base/3_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set odb_file $::env(FLOORPLAN_ODB)
}
set config_file $root/flow/pbw_slice/config.mk
if {[info exists ::env(FLOORPLAN_CONFIG)]} {
  set config_file $::env(FLOORPLAN_CONFIG)
}
set platform /opt/orfs/flow/platforms/asap7

# Targets
set target_utilization 53.0
set utilization_tolerance 2.0
set slvt_limit 28.0
set macro_orientations {R0}
set macro_halo 1.08
set channel_width 10.0
set lowest_layer M2
set highest_layer M6
set supply_layer M6
set scan_in_port scan_in
set scan_out_port scan_out

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS %-14s %s" $name $detail]
  } else {
    puts [format "FAIL %-14s %s" $name $detail]
    incr failures
  }
}

# Read the design
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*] {
  read_liberty $file
}
if {![file exists $odb_file]} {
  puts "FAIL database      $odb_file does not exist"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking [file tail $odb_file] against [file tail $config_file]"

# Read the flow settings
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

# Sort the instances
set macros {}
set cells {}
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      lappend cells $inst
    }
  }
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Check utilization
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of the core, target %.0f%% +- %.0f" $utilization $target_utilization $utilization_tolerance]

# Check the register files
set faults {}
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orientations} {
    lappend faults "[$inst getName] is [$inst getOrient]"
  }
}
result orientation [expr {[llength $macros] == 8 && ![llength $faults]}] \
  "[llength $macros] macros, [join [lrange $faults 0 3] {, }]"

# Check the keep-outs: no cell within the halo, a sparse channel on the left
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round($channel_width * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x2 && [$cbox xMax] > $x1 && [$cbox yMin] < $y2 && [$cbox yMax] > $y1} {
      lappend faults "[$cell getName] in the halo of [$inst getName]"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMax] >= [$box xMin] - $halo && [$bbox xMax] <= [$box xMin] &&
        [$bbox xMax] - [$bbox xMin] >= $channel - 1 && [$bbox yMin] <= [$box yMin] && [$bbox yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMax] > [$box xMin] - $channel && [$obox xMax] <= [$box xMin] &&
        [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      lappend faults "[$other getName] stands in the pin channel of [$inst getName]"
    }
  }
  if {!$covered} {
    lappend faults "[$inst getName] has no channel blockage"
  }
}
result keep-out [expr {![llength $faults]}] \
  "halo [format %.2f $macro_halo] um, channel [format %.1f $channel_width] um; [join [lrange $faults 0 3] {, }]"

# Check the pins: signal pins on the top edge below M6, supply pins on M6
set faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_layer} {
          lappend faults "[$bterm getName] on $layer"
        }
      } else {
        if {[$box yMax] != [$die yMax]} {
          lappend faults "[$bterm getName] off the top edge"
        }
        if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $highest_layer] getRoutingLevel]} {
          lappend faults "[$bterm getName] on $layer"
        }
      }
    }
  }
  if {!$supply} {
    incr signal_pins
  }
}
result pins [expr {![llength $faults]}] \
  "$signal_pins signal pins; [join [lrange $faults 0 3] {, }]"

# Check the routing layers of the flow
set lowest [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
set highest [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
result layers [expr {$lowest eq $lowest_layer && $highest eq $highest_layer}] \
  "MIN_ROUTING_LAYER $lowest, MAX_ROUTING_LAYER $highest, target $lowest_layer to $highest_layer"

# Check the routed wires' layers, once the slice is routed
source [file join [file dirname [info script]] wire_layers.tcl]
lassign [signal_wires_above $block $highest_layer] routed high
if {$routed} {
  result wires [expr {![llength $high]}] "$routed routed signal nets, [llength $high] above $highest_layer [join [lrange $high 0 3] {, }]"
} else {
  puts "note: no signal net is routed yet, so only the flow settings give the layers"
}

# Check the threshold voltage mix
set slvt 0
set counted 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 100.0}]
result slvt [expr {$share <= $slvt_limit}] [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $counted $share $slvt_limit]

# Check that every flop is a scan flop
set plain {}
set scan 0
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm SI] eq "NULL"} {
    lappend plain [$inst getName]
  } else {
    incr scan
  }
}
result scan-flops [expr {![llength $plain] && $scan > 0}] \
  "$scan scan flops, [llength $plain] plain flops [join [lrange $plain 0 3] {, }]"

# Follow the chain from scan_in to scan_out
# Buffers and inverters that repair put on a chain net are followed.
proc chain_reach {net depth} {
  global scan_out_port
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $scan_out_port} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
      continue
    }
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$depth < 8 && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_reach [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
set net [[$block findBTerm $scan_in_port] getNet]
set visited [dict create]
set length 0
set ended 0
set fault ""
while {$net ne "NULL" && $fault eq ""} {
  set found [chain_reach $net 0]
  if {[llength $found] != 1} {
    set fault "the chain has [llength $found] successors after $length flops"
    break
  }
  if {$found eq "port"} {
    set ended 1
    break
  }
  set inst [lindex $found 0]
  if {[dict exists $visited [$inst getName]]} {
    set fault "loop at [$inst getName]"
    break
  }
  dict set visited [$inst getName] 1
  incr length
  set net [[$inst findITerm QN] getNet]
}
if {!$ended && $fault eq ""} {
  set fault "the chain stops after $length flops"
}
result chain [expr {$ended && $fault eq "" && $length == $scan}] \
  "$length of $scan scan flops from $scan_in_port to $scan_out_port $fault"

if {$failures} {
  puts "floorplan check: $failures checks failed"
  exit 1
}
puts "floorplan check: all checks passed"
