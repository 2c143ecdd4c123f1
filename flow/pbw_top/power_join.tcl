# Supply joins across the spine

# PDN trims each grid's straps at its own region, so VSS of the spine and of the
# slice rows, and VDD_PB of the lower and upper slice rows, would meet only in the
# package. Each M9 column of VSS or VDD_PB is bridged across the spine here, except
# where a spine strap of another net stands in it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set slice_height [expr {($die_height - $::env(SPINE_HEIGHT_UM)) / 2}]
set spine_bottom [expr {round($slice_height * $dbu)}]
set spine_top [expr {round(($slice_height + $::env(SPINE_HEIGHT_UM)) * $dbu)}]
set top_layer [[$block getTech] findLayer M9]

# Collect the M9 straps of every supply
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
            lappend straps [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Find whether a box would touch another net's strap
proc touches_other {straps name x0 y0 x1 y1} {
    foreach strap $straps {
        lassign $strap other sx0 sy0 sx1 sy1
        if {$other ne $name && $sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
            return 1
        }
    }
    return 0
}

# Check that VDD keeps out of the VDD_PB columns
# A VDD strap in a VDD_PB column would face the switched rail end to end, 1 um
# apart at the spine's edge, and would leave that column without a bridge.
set shared 0
foreach strap $straps {
    lassign $strap owner x0 y0 x1 y1
    if {$owner ne "VDD"} continue
    foreach other $straps {
        lassign $other other_owner other_x0 other_y0 other_x1 other_y1
        if {$other_owner eq "VDD_PB" && $other_x0 < $x1 && $other_x1 > $x0} {
            incr shared
            break
        }
    }
}
if {$shared > 0} {
    utl::error FLW 904 "$shared VDD straps on M9 share a column with VDD_PB."
}
puts "No VDD strap on M9 shares a column with VDD_PB"

# Bridge the gaps that span the spine's edges
foreach name {VSS VDD_PB} {
    set net [$block findNet $name]
    set columns [dict create]
    foreach strap $straps {
        lassign $strap owner x0 y0 x1 y1
        if {$owner eq $name} {
            dict lappend columns "$x0 $x1" [list $y0 $y1]
        }
    }
    set bridge [odb::dbSWire_create $net ROUTED]
    set joined 0
    dict for {span pieces} $columns {
        lassign $span x0 x1
        set pieces [lsort -integer -index 0 $pieces]
        for {set i 1} {$i < [llength $pieces]} {incr i} {
            set gap_bottom [lindex $pieces $i-1 1]
            set gap_top [lindex $pieces $i 0]
            if {$gap_top <= $gap_bottom} continue
            if {$gap_top < $spine_bottom || $gap_bottom > $spine_top} continue
            if {[touches_other $straps $name $x0 $gap_bottom $x1 $gap_top]} continue
            odb::dbSBox_create $bridge $top_layer $x0 $gap_bottom $x1 $gap_top STRIPE
            incr joined
        }
    }
    if {$joined == 0} {
        utl::error FLW 903 "No $name column could be bridged across the spine."
    }
    puts "Joined $name across the spine on $joined M9 columns"
}

# Check the supplies
source $::env(PBW_SCRIPTS)/check_supplies.tcl
