# Floorplan hook

source $::env(PBW_SCRIPTS)/scan_swap.tcl
