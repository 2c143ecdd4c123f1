# Post-route repair

# A round on the routed database with the extracted parasitics of the final
# report. It repairs what extraction shows, legalizes only new and resized
# cells, routes the touched nets again and writes 6_1_fill.odb of its own
# flow variant. Extraction is left to that variant's final report, because
# it drops the router's patches from the database in the session that runs it.
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(PBW_ECO_BASE)
set hold_margin $::env(PBW_ECO_HOLD_MARGIN)
set setup_margin $::env(PBW_ECO_SETUP_MARGIN)
puts "eco: from $base/6_final.odb, hold margin $hold_margin ps, setup margin $setup_margin ps"

# Read the routed design and its extracted parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the project's constraints again on the routed tree
# The routed stage's written constraints keep the port budgets' reference
# registers of the tree stage, where they were last chosen. Read afresh, they
# count from the register nearest the mean arrival at the corner named in
# PBW_ECO_BUDGET_CORNER, as sign-off chooses it at that corner alone (see the
# constraints' port budgets). The fast corner is named, where hold binds.
set ::clock_tree_built 1
set ::pbw_budget_corner $::env(PBW_ECO_BUDGET_CORNER)
if {$::pbw_budget_corner ni $::env(CORNERS)} {
    error "eco: budget corner $::pbw_budget_corner is not one of the corners $::env(CORNERS)"
}
set block [ord::get_db_block]

# Annotate every routed net
# estimate_parasitics is left out, because the resizer then stops on the
# annotated nets (EST-0104). The nets that it changes keep no extracted
# parasitics until the final report extracts them again.
global_route -start_incremental
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
}
read_sdc $::env(PBW_SDC_FILE)
set_propagated_clock [all_clocks]

# Report a repair's starting point
proc eco_report {stage} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
        $stage $setup $hold $slews $caps]
    return [list $setup $hold $slews $caps]
}
lassign [eco_report "extracted"] setup hold slews caps
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_eco_before_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_eco_before_electrical.rpt

# Record the placement and the routed nets' pins before the repair
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }]]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set routed [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set routed [$net getName] [net_pins $net]
    }
}

# Repair slew and capacitance, then setup, then hold
# Hold goes last, so that its buffers are judged against the repaired paths.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
if {$slews || $caps} {
    repair_design
}
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}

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
puts "eco: [llength $touched] cells added or changed"

# Keep a site free beside each new or changed cell
# A hold buffer abutting a flop left its SI pin without an access point
# (DRT-1231) in the slice's first round with clock gates.
set padded {}
foreach inst $touched {
    lappend padded {*}[get_cells -quiet [$inst getName]]
}
if {[llength $padded] != [llength $touched]} {
    error "eco: [llength $padded] of [llength $touched] changed cells found by name"
}
if {[llength $padded]} {
    set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Route the changed nets again
# A routed net whose pins changed, or whose cells moved or were resized,
# loses its wire. New nets have none.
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
puts "eco: $rerouted routed nets to route again"

# Route every signal net again if the router stops on a pin without an access
# point (DRT-1231). In the slice's first round with clock gates it stopped so
# on an untouched flop's scan input, and again after that net's wire was taken
# up, so the whole block is routed again from the global route's guides.
if {[llength $touched]} {
    if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set taken 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
        puts "eco: detailed route stopped on a pin without an access point; all $taken routed nets to route again"
        detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    }
}

# Fill the rows again and write the result before any extraction
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_report "repaired, before extraction"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco: wrote [file tail $::env(RESULTS_DIR)]/6_1_fill.odb"
