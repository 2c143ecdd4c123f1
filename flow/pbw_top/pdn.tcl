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
# M8 and M9 follow the sheet model of the bump map. M9 straps of VSS share their
# columns with the slice rows, so the two grids join VSS in metal, while VDD and
# VDD_PB sit in different columns.
define_pdn_grid -name spine -voltage_domains SPINE -starts_with POWER -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M7 -width 0.288 -spacing 1.2 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M9 -width 2.0 -spacing 0.5 -pitch 10.0 -offset 2.5 -nets {VSS VDD}
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M7}
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# Slice row grid
define_pdn_grid -name slice_rows -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid slice_rows -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0 -nets {VDD_PB VSS}
add_pdn_stripe -grid slice_rows -layer M9 -width 2.0 -spacing 0.5 -pitch 10.0 -offset 0.0 -nets {VDD_PB VSS}
add_pdn_connect -grid slice_rows -layers {M8 M9} -cut_pitch 0.114

# Slice straps
# M7 straps cross each slice's M6 power pins and rise to the slice row grid.
define_pdn_grid -name slices -macro -cells pbw_slice -voltage_domains CORE -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 1.2 -pitch 5.4 -offset 1.0 -nets {VDD_PB VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
