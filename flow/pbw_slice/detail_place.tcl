# Detailed placement hook

# Connect supplies of the cells that repair added
global_connect
set ::supply_check_placed 1
source $::env(PBW_SCRIPTS)/check_supplies.tcl

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/3_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  > $::env(REPORTS_DIR)/3_hold_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
