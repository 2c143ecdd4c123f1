# Clock tree hook

# Port delays count from the mean clock arrival, which exists only once the
# tree is built. The SDC is read again here, and timing is repaired after.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PBW_SDC_FILE)
repair_timing_helper
detailed_placement
