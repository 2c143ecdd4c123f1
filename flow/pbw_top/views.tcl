# Top timing views

# One corner per session, because with several corners loaded the fast view
# takes the slow clock-to-output. The functional mode with the slices on is
# modelled. With pbw_timing_views set, the SDC drives no input, so no
# driving cell's delay or slew enters the arcs.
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
source $::env(PBW_ROOT)/flow/scripts/view_arcs.tcl
set view_inputs [::view_arcs::ports input {}]
set view_outputs [::view_arcs::ports output {}]

# The tables' indexes: the clock pin's slew, an input's slew and the load
set clock_slews {10 30 60 100}
set data_slews {5 20 50 100 200 400}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# A check session sets the slews and the load of one table entry before its
# first timing update and compares the views' tables with its own figures
if {[info exists ::env(PBW_CHECK_POINT)]} {
    lassign [split $::env(PBW_CHECK_POINT) ,] clock_slew data_slew load
    ::view_arcs::set_clock_slew $clock_slew
    set_input_transition $data_slew [get_ports $view_inputs]
    set_load $load [get_ports $view_outputs]
    ::view_arcs::check [::view_arcs::clocks input $view_inputs] [::view_arcs::clocks output $view_outputs] \
        $clock_slew $data_slew $load $views/pbw_top_${corner}_arcs.tsv
    exit
}
report_worst_slack -max
report_worst_slack -min

# Write the views
# write_timing_model gives the pins, buses, capacitances and clock-tree arcs;
# the setup, hold and clock-to-output arcs are measured over the slews and
# loads (flow/scripts/view_arcs.tcl) and put in place of the model's own.
# Inputs and outputs that no path reaches in this mode keep no arc.
set input_clocks [::view_arcs::clocks input $view_inputs]
set output_clocks [::view_arcs::clocks output $view_outputs]
read_spef $::env(PBW_SPEF)
write_timing_model -library_name pbw_top_$corner $views/pbw_top_${corner}_model.lib
::view_arcs::measure $input_clocks $output_clocks $clock_slews $data_slews $loads $::env(PBW_SPEF) \
    $views/pbw_top_${corner}_arcs.tsv
exec python3 $::env(PBW_ROOT)/flow/scripts/merge_view.py $views/pbw_top_${corner}_model.lib \
    $views/pbw_top_${corner}_arcs.tsv $views/pbw_top_$corner.lib >@ stdout
file delete $views/pbw_top_${corner}_model.lib
# The setup view: the slowest clock-to-output arcs only, to be read for setup
exec python3 $::env(PBW_ROOT)/flow/scripts/setup_view.py $views/pbw_top_$corner.lib \
    $views/pbw_top_${corner}_setup.lib >@ stdout
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/pbw_top.lef
}
puts "views: wrote pbw_top_$corner.lib"
