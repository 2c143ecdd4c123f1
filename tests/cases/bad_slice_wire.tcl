# Slice with a signal wire on M7

# Adds one routed signal net on M7, above the slice's top signal layer, to a
# copy of the routed slice. scripts/check_floorplan.tcl must fail its wires
# item on the copy.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set net [odb::dbNet_create $block case_high_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 40000 20000
$encoder end
write_db $::env(CASE_OUTPUT)
puts "case: wrote [file tail $::env(CASE_OUTPUT)] with net case_high_wire on M7"
