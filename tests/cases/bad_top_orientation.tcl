# Top with an upper slice that is not mirrored

# Turns u_slice_4 of a copy of the routed top from MX to R0 in place, so its
# pins face away from the spine. scripts/check_top.tcl must fail its
# orientation and slice-pins items on the copy.
read_db $::env(CASE_INPUT)
set inst [[ord::get_db_block] findInst u_slice_4]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
write_db $::env(CASE_OUTPUT)
puts "case: wrote [file tail $::env(CASE_OUTPUT)] with u_slice_4 in R0"
