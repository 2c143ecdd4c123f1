# Timing repair after placement

# Repair setup on the placed netlist, ahead of legalization, so that the tree
# starts from a closed top. The stock flow repairs only design rules here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(TOP_SETUP_MARGIN)
report_worst_slack -max
report_tns
