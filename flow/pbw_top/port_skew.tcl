# Port register skew round

# Sign-off holds the clock at every port register within 5% of the period of
# the spine's mean arrival at the slow corner. The west end's ungated input
# registers sit nearest the clock port and can clock early, so this round,
# after the post-route repair, moves each early port register behind delay
# cells on its own leaf, places them beside it and routes the changed clock
# nets again. A register late against the mean stops the round, since a delay
# cell cannot help it.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(PBW_ECO_BASE)
set limit $::env(PBW_PORT_SKEW_LIMIT)
set aim $::env(PBW_PORT_SKEW_AIM)
puts "port_skew: on [file tail $::env(RESULTS_DIR)]/6_1_fill.odb, limit $limit ps, aim $aim ps at the slow corner"

# Read the repaired design with the routed base's parasitics
# The round's own nets keep estimates, which sign-off's extraction replaces.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner slow
set ::clock_tree_built 1
set ::pbw_budget_corner $corner
set block [ord::get_db_block]
global_route -start_incremental
foreach name $::env(CORNERS) {
    read_spef -corner $name $base/6_final.spef
}
read_sdc $::env(PBW_SDC_FILE)
set_propagated_clock [all_clocks]

proc clock_arrival {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} {
        error "port_skew: no arrival of clk at $pin at the $corner corner"
    }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Find the port registers on clk
# The mode pins, the resets and the scan ports are constants or bounded
# crossings in sign-off, so they name no port register.
set skipped {clk ring_clk scan_en pwr_iso_en rst_n ring_rst_n}
set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {($name in $skipped || [string match scan_in* $name]) ? [continue] : $port}
}]
set outputs [lmap port [all_outputs] {
    expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}
}]
set registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set inst [get_cells -of_objects $pin]
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $inst ref_name]]} continue
    dict set registers [get_full_name $inst]/CLK 1
}
set registers [lsort [dict keys $registers]]
set mean [mean_clock_arrival clk $corner]
set early {}
set late 0
foreach pin $registers {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} continue
    set offset [expr {[sta::time_sta_ui [dict get $times clk $corner]] - $mean}]
    if {$offset < -$aim} {
        lappend early $pin
    } elseif {$offset > $limit} {
        puts "port_skew: $pin is [format %.1f $offset] ps late against the mean"
        incr late
    }
}
puts "port_skew: [llength $registers] port registers on clk, mean arrival [format %.1f $mean] ps, [llength $early] early by more than $aim ps"
if {$late} {
    error "port_skew: $late port registers late by more than $limit ps"
}

# Record the routed nets' pins before the change
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]
    }]]
}
set routed [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set routed [$net getName] [net_pins $net]
    }
}

# Move each early register behind delay cells of its own
# The new nets have no parasitics yet, which is close for a cell beside its
# register, and sign-off's extraction judges the result.
set master [[ord::get_db] findMaster $::env(SLICE_CLOCK_DELAY_CELL)]
if {$master eq "NULL"} {
    error "port_skew: no master $::env(SLICE_CLOCK_DELAY_CELL)"
}
remove_fillers
set added {}
foreach pin $early {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set inst_name [$inst getName]
    set clock_iterm [$inst findITerm CLK]
    set arrival [expr {[clock_arrival $pin $corner] - $mean}]
    set count 0
    while {$arrival < -$aim && $count < 3} {
        set name port_skew_[llength $added]
        set cell [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set upper [$clock_iterm getNet]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $upper
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $clock_iterm disconnect
        $clock_iterm connect $net
        set box [$clock_iterm getBBox]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        lappend added $cell
        incr count
        set arrival [expr {[clock_arrival $pin $corner] - $mean}]
    }
    puts "port_skew: $inst_name behind $count delay cells, [format %+.1f $arrival] ps against the mean"
}

# Legalize the new cells only
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
if {[llength $added]} {
    set_placement_padding -instances [lmap cell $added {get_cells [$cell getName]}] -left 1 -right 1
}
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Route the changed clock nets again
set rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![dict exists $routed [$net getName]]} continue
    if {[dict get $routed [$net getName]] ne [net_pins $net]} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
puts "port_skew: [llength $added] delay cells, $rerouted routed nets to route again"
if {[llength $added]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_port_skew_drc.rpt -verbose 1
}

# Fill the rows again and write the result before any extraction
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "port_skew: wrote [file tail $::env(RESULTS_DIR)]/6_1_fill.odb"
