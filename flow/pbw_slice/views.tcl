# Slice timing views

# One corner per session, because with several corners loaded the fast view
# takes the slow clock-to-output. The SDC is read without SIGNOFF_MODE, so
# scan_en is free and the views keep the shift arcs (scan_in to SI, scan_en
# to SE) beside the functional ones. The SDC drives no clock pin, so no
# driving cell delay enters the clock arcs.
set corner $::env(PBW_VIEW_CORNER)
set views $::env(PBW_VIEWS)
set platform /opt/orfs/flow/platforms/asap7
set process [dict get {ss SS tt TT ff FF} $corner]
puts "views: writing the $corner view from [file tail $::env(PBW_ODB)] and [file tail $::env(PBW_SPEF)]"

# Read the corner's libraries
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read the routed slice and its constraints
# The clock is propagated, so the arcs carry the slice's own insertion
# delay, which the top's tree balances against.
read_db $::env(PBW_ODB)
cd $::env(PBW_ROOT)
set ::pbw_timing_views 1
set ::clock_tree_built 1
read_sdc constraints/pbw_slice.sdc
read_spef $::env(PBW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_clock_min_period

# Write the mean clock arrival at the slice's registers
# The top's tree clocks each slice pin this much ahead of the spine's
# registers, so that the registers on both sides of the slice edge line up.
set latency [open $views/pbw_slice_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency
puts "views: mean clock arrival at the registers [format %.1f [mean_clock_arrival clk]] ps"

# Write the views
write_timing_model -library_name pbw_slice_$corner $views/pbw_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/pbw_slice.lef
}
puts "views: wrote pbw_slice_$corner.lib"
