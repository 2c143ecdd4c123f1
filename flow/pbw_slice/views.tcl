# Slice timing views

# One corner per session, because with several corners loaded the fast view
# takes the slow clock-to-output. The SDC is read without SIGNOFF_MODE, so
# scan_en is free and the views keep the shift arcs (scan_in to SI, scan_en
# to SE) beside the functional ones. With pbw_timing_views set, the SDC
# drives no input, so no driving cell's delay or slew enters the arcs.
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
source $::env(PBW_ROOT)/flow/scripts/view_arcs.tcl
set data_outputs [::view_arcs::ports output scan_out]
set view_inputs [::view_arcs::ports input {slice_id*}]
set view_outputs [::view_arcs::ports output {}]

# The tables' indexes: the clock pin's slew, an input's slew and the load.
# The top brings 20 to 60 ps to the slice's clock pin, and its longest port
# wires several hundred ps at SS.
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
    $clock_slew $data_slew $load $views/pbw_slice_${corner}_arcs.tsv
  exit
}
report_worst_slack -max
report_worst_slack -min
report_clock_min_period

# Write the mean clock arrival at the port registers
# The top's tree clocks each slice pin this much ahead of the spine's
# registers, so that the registers on both sides of the slice edge line up.
# Only the registers behind the ports count, since they alone meet the
# spine's registers.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst_n|scan_en|scan_in|slice_id.*)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay min \
                    -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[$path_end pin] instance]] 1
}
foreach path_end [find_timing_paths -to [get_ports $data_outputs] -path_delay min \
                    -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      dict set port_registers [get_full_name [$pin instance]] 1
      break
    }
  }
}
lassign [::clock_arrival::measure clk] name clock_pins means
set port_sum 0.0
set port_count 0
dict for {pin corners} $clock_pins {
  if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
  set port_sum [expr {$port_sum + [lindex [dict values $corners] 0]}]
  incr port_count
}
if {$port_count == 0} {
  error "views: no port register found"
}
set port_mean [sta::time_sta_ui [expr {$port_sum / $port_count}]]
set latency [open $views/pbw_slice_$corner.latency w]
puts $latency [format %.1f $port_mean]
close $latency
puts "views: mean clock arrival [format %.1f [mean_clock_arrival clk]] ps at all registers, [format %.1f $port_mean] ps at $port_count port registers"

# Write the views
# write_timing_model gives the pins, buses, capacitances and clock-tree arcs;
# the setup, hold and clock-to-output arcs are measured over the slews and
# loads (flow/scripts/view_arcs.tcl) and put in place of the model's own.
# They are measured without derate, which the top applies to the slice like
# to its own cells.
set input_clocks [::view_arcs::clocks input $view_inputs]
set output_clocks [::view_arcs::clocks output $view_outputs]
read_spef $::env(PBW_SPEF)
write_timing_model -library_name pbw_slice_$corner $views/pbw_slice_${corner}_model.lib
::view_arcs::measure $input_clocks $output_clocks $clock_slews $data_slews $loads $::env(PBW_SPEF) \
  $views/pbw_slice_${corner}_arcs.tsv
exec python3 $::env(PBW_ROOT)/flow/scripts/merge_view.py $views/pbw_slice_${corner}_model.lib \
  $views/pbw_slice_${corner}_arcs.tsv $views/pbw_slice_$corner.lib >@ stdout
file delete $views/pbw_slice_${corner}_model.lib
# The setup view: the slowest clock-to-output arcs only, to be read for setup
exec python3 $::env(PBW_ROOT)/flow/scripts/setup_view.py $views/pbw_slice_$corner.lib \
  $views/pbw_slice_${corner}_setup.lib >@ stdout
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/pbw_slice.lef
}
puts "views: wrote pbw_slice_$corner.lib"
