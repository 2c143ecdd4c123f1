# Synthesis checks

source $::env(PBW_SCRIPTS)/check_sdc.tcl
