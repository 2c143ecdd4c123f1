# Timing repair after placement

# The stock flow repairs only design rules before the tree. Setup is
# repaired here, on the placed netlist, so that the views and the tree start
# from a closed slice. SLVT swaps stay within the cap that check_floorplan
# holds.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(PBW_SETUP_MARGIN)
report_worst_slack -max
report_tns
