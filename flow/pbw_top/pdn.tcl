# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set spine_height [expr {$::env(SPINE_HEIGHT_UM)}]
set slice_height [expr {($die_height - $spine_height) / 2}]

# Find the slices
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pbw_slice"} {
        lappend slices [$inst getName]
    }
}

# Connect supplies
# Every slice's VDD pin joins the switched rail VDD_PB. VSS is common to both rails.
foreach net {VDD VDD_PB VSS} {
    if {[$block findNet $net] eq "NULL"} {
        set supply [odb::dbNet_create $block $net]
        $supply setSpecial
        $supply setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
    }
}
set slice_names [join [lmap name $slices {string map {[ \\[ ] \\] . \\.} $name}] |]
add_global_connection -net VDD -inst_pattern "^(?!($slice_names)\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_PB -inst_pattern "^($slice_names)\$" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Split the die into the spine and the two slice rows
# PDN supports one box for a region, so the spine is the region and the slice rows
# are the rest of the core.
set spine_region [odb::dbRegion_create $block spine]
odb::dbBox_create $spine_region 0 [expr {round($slice_height * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round(($slice_height + $spine_height) * $dbu)}]
set_voltage_domain -name CORE -power VDD_PB -ground VSS
set_voltage_domain -name SPINE -region spine -power VDD -ground VSS

# Spine grid
# The spine's M9 continues every second VSS column of the slice rows as VSS, so the
# two grids join VSS in metal, and puts VDD in the VSS columns between them. No spine
# strap stands in a VDD_PB column, which power_join.tcl bridges across the spine.
# M7 stays at one pair of thin straps every 5.4 um to leave the spine's signal tracks.
define_pdn_grid -name spine -voltage_domains SPINE -starts_with POWER -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M7 -width 0.288 -spacing 1.2 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 4.0 -nets {VSS VDD}
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M7}
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# Slice row grid
# M8 and M9 are filled close to the kit's limits (2.0 um width, 1.0 um between long straps).
# M9 repeats eight times in the 50 um bump pitch, so every bump has three straps of
# its net under its pad. M8 repeats at the 5.4 um pitch of the slices' M6 pins.
define_pdn_grid -name slice_rows -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid slice_rows -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.1 -nets {VDD_PB VSS}
add_pdn_stripe -grid slice_rows -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 0.875 -nets {VDD_PB VSS}
add_pdn_connect -grid slice_rows -layers {M8 M9} -cut_pitch 0.114

# Slice straps
# M7 alternates VDD_PB and VSS every 0.616 um and lands on every M6 pin of the slice.
# The drop analysis draws a slice's current from the middle of its M6 pins (51.84 um
# from its left edge), so the offset puts one strap of each net 0.308 um beside it.
define_pdn_grid -name slices -macro -cells pbw_slice -voltage_domains CORE -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.072 -pitch 1.232 -offset 1.02 -nets {VDD_PB VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
