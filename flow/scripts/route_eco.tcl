# Post-route repair

# The placement and route estimates let a few slews and paths through that
# extraction shows, such as a 104-load net at 360 ps against a 320 ps limit.
# This round repairs them with extracted parasitics, legalizes the new and
# resized cells with every other cell locked, and routes the touched nets again.
set block [ord::get_db_block]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $eco_spef
read_spef $eco_spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Record the placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Upsize the drivers of nets over the slew limit
# The resizer's design repair reads no extracted parasitics, so the drivers
# that extraction finds too weak are sized up by hand, one step a round.
global_route -start_incremental
proc slew_violators {file_name} {
    report_check_types -max_slew -violators > $file_name
    set stream [open $file_name]
    set pins {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $stream
    return [lsort -unique $pins]
}
for {set round 1} {$round <= 4} {incr round} {
    set drivers {}
    foreach name [slew_violators $::env(REPORTS_DIR)/5_route_eco_slew.rpt] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    set drivers [lsort -unique $drivers]
    if {![llength $drivers]} break
    set resized 0
    foreach name $drivers {
        set cell [get_cells $name]
        set master [get_lib_cells -of_objects $cell]
        set area [get_property $master area]
        set larger {}
        regexp {^([A-Z0-9]+)x[^_]*(_.*)$} [get_name $master] -> family suffix
        foreach candidate [get_lib_cells -quiet */${family}x*${suffix}] {
            if {[get_property $candidate dont_use] || ![sta::equiv_cells $master $candidate]} continue
            if {[get_property $candidate area] > $area} {
                lappend larger [list [get_property $candidate area] [get_full_name $candidate]]
            }
        }
        if {![llength $larger]} continue
        set choice [lindex [lsort -real -index 0 $larger] 0 1]
        replace_cell $cell [get_lib_cells $choice]
        incr resized
    }
    puts "route eco: round $round sized up $resized of [llength $drivers] drivers of nets over the slew limit"
    if {!$resized} break
}

# Repair timing with the extracted parasitics
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(PBW_ECO_HOLD_MARGIN)

# Legalize only what the repair added, moved or resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "route eco: [llength $touched] cells added or changed"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Route the touched nets again
set rerouted 0
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
global_route -end_incremental
puts "route eco: $rerouted nets to route again"
if {[llength $touched]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}

# Report with fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
read_spef $eco_spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
