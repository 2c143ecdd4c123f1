# pbw_slice power intent
upf_version 2.1
set_design_top pbw_slice

# Supplies
# The slice has one domain. Its VDD pin joins VDD_PB at the top, which the
# SoC switches off, and its outputs are isolated by the top's clamps.
create_supply_port VDD
create_supply_port VSS
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
create_supply_set SS_SLICE -function {power VDD} -function {ground VSS}
create_power_domain PD_SLICE -include_scope -supply {primary SS_SLICE}

# Supply states
add_port_state VDD -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}
