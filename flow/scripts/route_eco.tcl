# After detailed routing

# Keep a copy of the detailed route and report it with the global route's
# parasitics. Extraction is left to the final report, because it drops the
# router's patches from the database: a repair round that extracted here lost
# 10,000 minimum-area and spacing patches from the slice's layout.
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
