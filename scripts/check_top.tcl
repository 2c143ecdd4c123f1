# Top floorplan, scan and clock targets

# Usage, from the project root, once for each corner:
#   TOP_CORNER=ss openroad -exit -no_init scripts/check_top.tcl
# TOP_ODB, TOP_SPEF, SLICE_ODB and SLICE_VIEWS name other inputs, such as a
# copy under build/ made wrong on purpose.
set root [pwd]
set results $root/build/pbw_top/results/asap7/pbw_top/eco
set odb_file [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "$results/6_final.odb"}]
set spef_file [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$results/6_final.spef"}]
set slice_odb [expr {[info exists ::env(SLICE_ODB)] ? $::env(SLICE_ODB) : "$root/build/pbw_slice/results/asap7/pbw_slice/eco/6_final.odb"}]
set views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "$root/build/pbw_top/slice_views"}]
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "ss"}]
set platform /opt/orfs/flow/platforms/asap7

# Targets
set channel_limit 10.0
set slvt_limit 28.0
set planned_instances 190000
set instance_band 0.15
set period 1176.0
set boundary_skew_limit [expr {0.05 * $period}]
set top_signal_layer M7
set slice_count 8

set failures 0
proc result {name passed detail} {
    global failures
    puts [format "%s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

foreach file [list $odb_file $spef_file $slice_odb $views/pbw_slice_$corner.lib $views/pbw_slice_$corner.latency] {
    if {![file exists $file]} {
        puts "FAIL input            $file does not exist"
        exit 1
    }
}

# Count the slice's own instances, in a database of their own
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $slice_odb
set slice_instances 0
set slice_slvt 0
set slice_cells 0
proc physical_only {master} {
    set name [$master getName]
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                  [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]}]
}
foreach inst [[[$slice_db getChip] getBlock] getInsts] {
    set name [[$inst getMaster] getName]
    if {[physical_only [$inst getMaster]]} continue
    incr slice_instances
    if {[[$inst getMaster] isBlock]} continue
    incr slice_cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slice_slvt
    }
}
odb::dbDatabase_destroy $slice_db

# Read the top
set process [dict get {ss SS tt TT ff FF} $corner]
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${process}_nldm_2*] {
    read_liberty $file
}
read_liberty $views/pbw_slice_$corner.lib
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "checking [file tail $odb_file] at the $corner corner"

set slice_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pbw_slice"} {
        lappend slice_insts $inst
    }
}
set slice_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slice_insts]
if {[llength $slice_insts] != $slice_count} {
    result slices 0 "[llength $slice_insts] pbw_slice instances, expected $slice_count"
    exit 1
}

# Check the rows and their orientation
# Slices 0 to 3 form the lower row in R0, 4 to 7 the upper row mirrored (MX).
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set faults {}
foreach inst $slice_insts {
    set index [string range [$inst getName] end end]
    set box [$inst getBBox]
    set lower [expr {[$box yMax] <= $middle}]
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        lappend faults "[$inst getName] is [$inst getOrient]"
    }
    if {$lower != ($index < 4)} {
        lappend faults "[$inst getName] is in the wrong row"
    }
}
result orientation [expr {![llength $faults]}] "lower row R0, upper row MX; [join $faults {, }]"

# Check the slice ports face the spine
set faults {}
set spine_bottom [tcl::mathfunc::max {*}[lmap inst [lrange $slice_insts 0 3] {[$inst getBBox] yMax}]]
set spine_top [tcl::mathfunc::min {*}[lmap inst [lrange $slice_insts 4 7] {[$inst getBBox] yMin}]]
foreach inst $slice_insts {
    set box [$inst getBBox]
    set lower [expr {[$box yMax] == $spine_bottom}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set edge [expr {$lower ? [$box yMax] : [$box yMin]}]
        if {($lower && [$pin yMax] != $edge) || (!$lower && [$pin yMin] != $edge)} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result slice-pins [expr {![llength $faults]}] "signal pins on the spine edge; [llength $faults] elsewhere [join [lrange $faults 0 3] {, }]"

# Check the channels
set widths {}
foreach row {{0 1 2 3} {4 5 6 7}} {
    for {set index 0} {$index < 3} {incr index} {
        set left [[lindex $slice_insts [lindex $row $index]] getBBox]
        set right [[lindex $slice_insts [lindex $row [expr {$index + 1}]]] getBBox]
        lappend widths [expr {double([$right xMin] - [$left xMax]) / $dbu}]
    }
}
set widest [tcl::mathfunc::max {*}$widths]
result channels [expr {$widest <= $channel_limit && [tcl::mathfunc::min {*}$widths] >= 0}] \
    [format "widest %.3f um of 6, limit %.1f um" $widest $channel_limit]

# Check the top ports' edges
set faults {}
set counts [dict create west 0 east 0 north 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[string match axi_* $name]} {
        set edge east
        set on [expr {[$box xMax] == [$die xMax]}]
    } elseif {[string match ring_* $name]} {
        set edge north
        set on [expr {[$box yMax] == [$die yMax]}]
    } else {
        set edge west
        set on [expr {[$box xMin] == [$die xMin]}]
    }
    dict incr counts $edge
    if {!$on} {
        lappend faults "$name off the $edge edge"
    }
}
result port-edges [expr {![llength $faults]}] "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north; [join [lrange $faults 0 3] {, }]"

# Count the placed instances and the SLVT share
set top_instances 0
set top_cells 0
set top_slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[physical_only [$inst getMaster]] || $name eq "pbw_slice"} continue
    incr top_instances
    incr top_cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr top_slvt
    }
}
set instances [expr {$top_instances + $slice_count * $slice_instances}]
result instances [expr {abs($instances - $planned_instances) <= $instance_band * $planned_instances}] \
    [format "%d placed without taps and fill (spine %d, slice %d each), planned about %d +- %.0f%%" $instances $top_instances $slice_instances $planned_instances [expr {100 * $instance_band}]]
set cells [expr {$top_cells + $slice_count * $slice_cells}]
set slvt [expr {$top_slvt + $slice_count * $slice_slvt}]
set share [expr {100.0 * $slvt / $cells}]
result slvt [expr {$share <= $slvt_limit}] [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells $share $slvt_limit]

# Check the routing layers
# Signal wires stay at or below M7. M8 and M9 carry only the supplies.
source [file join [file dirname [info script]] wire_layers.tcl]
lassign [signal_wires_above $block $top_signal_layer] routed high
result layers [expr {$routed > 0 && ![llength $high]}] "$routed routed signal nets, [llength $high] above $top_signal_layer [join [lrange $high 0 3] {, }]"

# Check the spine chains
# Chain 8 takes only the spine's clk registers and chain 9 only its ring_clk
# registers, so neither reaches a slice or crosses a clock.
read_spef $spef_file
set ::SIGNOFF_MODE func_on
set ::clock_tree_built 1
source $root/constraints/pbw_top.sdc
set_propagated_clock [all_clocks]
proc chain_next {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
            continue
        }
        if {[[$inst getMaster] isBlock]} continue
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$depth < 32 && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_next [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port_name depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
        if {$depth < 32 && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port_name [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc chain_flops {block in_name out_name} {
    set net [[$block findBTerm $in_name] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set found [chain_next $net 0]
        if {[llength $found] != 1} {
            break
        }
        set inst [lindex $found 0]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    set ended [expr {$net ne "NULL" && [reaches_port $net $out_name 0]}]
    return [list $ended $flops]
}
foreach {chain clock} {8 clk 9 ring_clk} {
    lassign [chain_flops $block "scan_in\[$chain\]" "scan_out\[$chain\]"] ended flops
    set clocked [dict create]
    set scan_flops 0
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        dict set clocked [$inst getName] 1
        if {[$inst findITerm SI] ne "NULL"} {
            incr scan_flops
        }
    }
    set faults {}
    foreach inst $flops {
        if {![dict exists $clocked [$inst getName]]} {
            lappend faults "[$inst getName] not on $clock"
        }
    }
    if {!$ended} {
        lappend faults "the chain does not reach scan_out\[$chain\]"
    }
    result chain-$chain [expr {[llength $flops] == $scan_flops && ![llength $faults]}] \
        "[llength $flops] of $scan_flops scan flops on $clock from scan_in\[$chain\] to scan_out\[$chain\]; [join [lrange $faults 0 3] {, }]"
}

# Check each slice chain runs from its own port into its own slice
set faults {}
foreach inst $slice_insts {
    set index [string range [$inst getName] end end]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set reached {}
    for {set step 0} {$step < 20} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getInst] getMaster] eq [$inst getMaster]} {
                set reached [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            } else {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        set next [$output getNet]
                    }
                }
            }
        }
        if {$reached ne "" || $next eq "" || $next eq "NULL"} break
        set net $next
    }
    if {$reached ne "[$inst getName]/scan_in"} {
        lappend faults "scan_in\[$index\] reaches '$reached'"
    }
}
result slice-chains [expr {![llength $faults]}] "scan_in\[k\] enters u_slice_k; [join [lrange $faults 0 3] {, }]"

# Check the clock at the slice boundary
# A slice's registers clock its insertion delay after its clk pin. That time
# must lie within 5% of the period of the spine's mean arrival.
set latency [expr {[string trim [read [open $views/pbw_slice_$corner.latency]]]}]
set spine_mean [mean_clock_arrival clk]
set worst 0.0
set lines {}
foreach inst $slice_insts {
    set pin [get_pins [$inst getName]/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [lindex [dict values [dict get $times clk]] 0]]
    set offset [expr {$arrival + $latency - $spine_mean}]
    set worst [expr {max($worst, abs($offset))}]
    lappend lines [format "%s %+.1f" [$inst getName] $offset]
}
puts "spine mean arrival [format %.1f $spine_mean] ps, slice insertion [format %.1f $latency] ps"
result boundary-skew [expr {$worst <= $boundary_skew_limit}] \
    [format "worst %.1f ps, limit %.1f ps; %s" $worst $boundary_skew_limit [join $lines {, }]]

if {$failures} {
    puts "top check: $failures checks failed"
    exit 1
}
puts "top check: all checks passed"
