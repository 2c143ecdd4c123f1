# Clock tree hook

# Read the constraints again with the tree in place, so that port delays count
# from the mean clock arrival, then repair and legalize.
set ::clock_tree_built 1
source $::env(PBW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
