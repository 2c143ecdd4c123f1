# Detailed placement hook

global_connect
set ::supply_check_placed 1
source $::env(PBW_SCRIPTS)/check_supplies.tcl

# Report the placed top
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded > $::env(REPORTS_DIR)/3_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/3_hold_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
