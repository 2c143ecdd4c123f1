# Top timing views

# One corner per session, because with several corners loaded the fast view
# takes the slow clock-to-output. The functional mode with the slices on is
# modelled. With pbw_timing_views set, the SDC drives no input, so no
# driving cell's delay or slew enters the arcs. The clock-to-output arcs are
# measured on the slowest and the fastest paths (flow/scripts/fast_arcs.tcl).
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
source $::env(PBW_ROOT)/flow/scripts/fast_arcs.tcl
set outputs [::fast_arcs::outputs [lmap port [get_ports scan_out*] {get_full_name $port}]]

# A check session sets one load before its first timing update and compares
# the arcs measured by the views' session with its own
if {[info exists ::env(PBW_CHECK_LOAD)]} {
    set_load $::env(PBW_CHECK_LOAD) [get_ports $outputs]
    ::fast_arcs::check $outputs $::env(PBW_CHECK_LOAD) $views/pbw_top_${corner}_arcs.tsv
    exit
}
report_worst_slack -max
report_worst_slack -min

# Write the views
# The loads cover the model's two load indexes, which write_timing_model
# picks by driver. The parasitics are read again first, so that the model's
# load sweep starts from fresh reduced parasitics (flow/scripts/fast_arcs.tcl,
# port loads).
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32 368.64 737.28}
read_spef $::env(PBW_SPEF)
write_timing_model -library_name pbw_top_$corner $views/pbw_top_${corner}_model.lib
::fast_arcs::measure $outputs $loads $::env(PBW_SPEF) $views/pbw_top_${corner}_arcs.tsv
exec python3 $::env(PBW_ROOT)/flow/scripts/merge_view.py $views/pbw_top_${corner}_model.lib \
  $views/pbw_top_${corner}_arcs.tsv $views/pbw_top_$corner.lib >@ stdout
file delete $views/pbw_top_${corner}_model.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/pbw_top.lef
}
puts "views: wrote pbw_top_$corner.lib"
