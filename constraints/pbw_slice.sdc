# pbw_slice constraints

# Units are the ASAP7 Liberty units, ps and fF.
# SIGNOFF_MODE selects func or shift. Without it (the implementation flow) the
# functional clock is used and scan_en is left free, so that shift paths also
# get repaired.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "pbw_slice.sdc: unknown mode $mode"
}

# Core clock
set period 1176
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable per mode
# Case analysis holds scan_en at 0 in func. Shift leaves it free, so that its
# tree to the SE pins of all 3,241 flops is timed as a port input against
# the 10 ns clock, together with both the D and the SI paths.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Scan enable in the flow
# scan_en changes only between shift and capture, and both sign-off modes
# hold it constant. The flow cuts its setup to the SE pins, which would
# otherwise be the worst path at 1.176 ns, and keeps its hold check.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they take a 10% derate.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# Port environment
# The timing views are written without any driving cell, because the
# driver's delay and slew would enter the model's arcs: on the clock port
# every arc, on the data inputs their setup and hold checks (2.5 ps less
# hold at FF with a BUFx2). The top times its own drivers into the slice's
# pins. views.tcl sets pbw_timing_views.
if {![info exists ::pbw_timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Limit fanout in the flow
# The flow's slew estimate misses the extracted slew of wide nets: a net of
# 104 loads read 360 ps against the 320 ps limit after routing. In the flow
# mode repair splits every net above 32 loads. Sign-off keeps Liberty's limits.
if {$mode eq "flow"} {
  set_max_fanout 32 [current_design]
}

# Spine interface
# Every port is registered in the slice and in the spine, and the spine hop
# is up to 400 um. Outside the slice, 700 ps (60% of the period) covers the
# spine register, the repeated hop and the skew between the two trees. The
# slice keeps 440 ps after uncertainty for its port buffer, the wire to the
# port register and its setup or clock-to-output.
source /opt/signoff/sdc.tcl
# The post-route repair loads both corners, where at_mean_arrival takes the
# register nearest both corners' means. Sign-off reads one corner at a time
# and takes the register nearest that corner's mean: on the routed top of
# run clean_release13 the two choices stood 5 ps apart at the fast corner,
# and the repair missed a hold violation at axi_wready. The repair names
# the corner whose hold it repairs in pbw_budget_corner, and the register
# nearest that corner's mean is taken, ties broken by name as sign-off does.
proc pbw_at_mean_arrival {clock} {
    if {![info exists ::pbw_budget_corner]} {
        return [at_mean_arrival $clock]
    }
    set corner $::pbw_budget_corner
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return [list -clock $name]
    }
    if {![dict exists $means $corner]} {
        error "pbw_at_mean_arrival: $name has no mean arrival at corner $corner (corners [dict keys $means])"
    }
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        set off [expr {abs([dict get $rising $name $corner] - $mean)}]
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "pbw_at_mean_arrival: $name reaches no register upright at corner $corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    puts "pbw_at_mean_arrival: $name counts from $label at corner $corner, [format %.1f [sta::time_sta_ui $off]] ps from the mean"
    return [list -clock $name -reference_pin $pin]
}
set outside [pbw_at_mean_arrival clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match slice_id* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max 700 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 700 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Slice number
# slice_id is tied to a constant at the top and never switches, and the
# walker decodes it without a port register. It keeps a bound of one period
# from the port instead of a port budget, and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]
