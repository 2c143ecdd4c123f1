# Top timing views

# One corner per session, because with several corners loaded the fast view
# takes the slow clock-to-output. The functional mode with the slices on is
# modelled, and the clock ports are left undriven.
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
read_liberty $::env(SLICE_VIEWS)/pbw_slice_$corner.lib

# Read the routed top and its constraints
read_db $::env(PBW_ODB)
cd $::env(PBW_ROOT)
set ::pbw_timing_views 1
set ::clock_tree_built 1
set ::SIGNOFF_MODE func_on
read_sdc constraints/pbw_top.sdc
read_spef $::env(PBW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the views
write_timing_model -library_name pbw_top_$corner $views/pbw_top_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/pbw_top.lef
}
puts "views: wrote pbw_top_$corner.lib"
