# Detailed placement setup

# Release the clamps to the legalizer
# They stay fixed through global placement and repair. A clamp that repair has
# resized would overlap its neighbour, so the legalizer may move them from here on.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_clamp* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released clamps to the legalizer"
