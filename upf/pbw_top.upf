# pbw_top power intent
upf_version 2.1
set_design_top pbw_top

# Supply ports and nets
# VDD feeds the spine and is always on. VDD_PB feeds the eight slices and is
# switched off chip between geometry passes. VSS is common and joined in metal.
create_supply_port VDD
create_supply_port VDD_PB
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_PB
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_PB -ports VDD_PB
connect_supply_net VSS -ports VSS

create_supply_set SS_SPINE -function {power VDD} -function {ground VSS}
create_supply_set SS_SLICE -function {power VDD_PB} -function {ground VSS}

# Spine domain
create_power_domain PD_SPINE -include_scope -supply {primary SS_SPINE}

# Slice domains
# Each slice is a domain of its own because each has its own clamp enable. No
# level shifter is needed, because both rails run at the same voltage.
foreach slice {0 1 2 3 4 5 6 7} {
    create_power_domain PD_SLICE_$slice -elements [list u_slice_$slice] -supply {primary SS_SLICE}
}

# Supply states
add_port_state VDD -state {ON 0.70}
add_port_state VDD_PB -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}
create_pst pbw_states -supplies {VDD VDD_PB VSS}
add_pst_state slices_on -pst pbw_states -state {ON ON GND}
add_pst_state slices_off -pst pbw_states -state {ON OFF GND}

# Isolation
# The clamps are instantiated in the RTL beside each slice (u_clamp_N, one
# AND2x2 a bit, on VDD). Every slice output, scan_out included, passes one.
# A bit is forced low while u_clamp_N/open is low, that is while pwr_iso_en or
# the power control's hold flop is high.
foreach slice {0 1 2 3 4 5 6 7} {
    set_isolation iso_slice_$slice -domain PD_SLICE_$slice -applies_to outputs \
        -isolation_supply SS_SPINE -clamp_value 0 -location parent \
        -isolation_signal u_clamp_$slice/open -isolation_sense low
    use_interface_cell iso_cells_$slice -strategy iso_slice_$slice -domain PD_SLICE_$slice \
        -lib_cells {AND2x2_ASAP7_75t_R}
}
