# Global placement hook

source $::env(PBW_SCRIPTS)/scan_stitch.tcl
source $::env(PBW_SCRIPTS)/check_constrained.tcl
