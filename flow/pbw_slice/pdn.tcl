# Slice power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2 follow the rows. M5 straps run upright 2.7 um apart and
# M6 straps across 5.4 um apart. The M6 straps are the slice's supply pins,
# where the top's M7 straps land. The M5 pitch was 5.4 um in the first
# routed slice, whose drop the sign-off read at 0.86% on VDD, mostly along
# the thin rails between straps at the clock buffers; halving the distance
# between straps cuts the rails' share of the drop to about a quarter.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register file grid
# The register files have their supplies on M4 stripes across their width,
# so M5 straps cross each of them and take it to the M6 straps. The straps
# stand 1.35 um apart: at 2.7 um the sign-off read 0.61% of drop on VSS at
# the 64x64 files, which draw 6.2 mW each in their Liberty view, mostly in
# the M4 to M5 vias and along the thin straps.
set register_files {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend register_files [[$inst getMaster] getName]
  }
}
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells [lsort -unique $register_files] -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
