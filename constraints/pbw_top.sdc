# pbw_top constraints

# Select the mode
# Sign-off sets SIGNOFF_MODE to func_on, func_off or shift. The flow leaves it unset and
# times one mode with scan_en and pwr_iso_en free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func_on func_off shift}} {
    error "pbw_top.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
puts "pbw_top.sdc: mode $mode, clock tree [expr {$tree_built ? {built} : {ideal}}]"

# Find the slices
set slices [get_cells -hierarchical -filter "ref_name == pbw_slice" *]
if {[llength $slices] != 8} {
    error "pbw_top.sdc: expected 8 pbw_slice instances, found [llength $slices]"
}

# Core clock
set core_period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
create_clock -name clk -period $core_period [get_ports clk]

# Configuration ring clock
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock the slices early by their own insertion delay until the tree exists.
# The top's tree is balanced that way, so placement sees the paths across the
# slice edge as they will be after the tree. The figure comes from the slice views.
# The flow's stages carry that latency forward in their written constraints,
# so it is removed again once the tree is built.
if {!$tree_built && [info exists ::env(SLICE_CLOCK_INSERTION_PS)]} {
    set_clock_latency [expr {-1.0 * $::env(SLICE_CLOCK_INSERTION_PS)}] \
        [get_pins -of_objects $slices -filter "name == clk"]
} elseif {$tree_built} {
    unset_clock_latency [get_pins -of_objects $slices -filter "name == clk"]
}

# Hold the mode pins
# Each functional mode is a static setting of these two inputs. Shift leaves
# scan_en free, so that its tree to the SE pins of the flops and clock gates
# is timed as a register input against the 10 ns clock, which both shift and
# capture use. The flow keeps both free.
switch $mode {
    func_on {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports pwr_iso_en]
    }
    func_off {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports pwr_iso_en]
    }
    shift {
        set_case_analysis 0 [get_ports pwr_iso_en]
    }
}

# Drive and load the ports
# The timing views leave every input undriven, or the driver's delay and slew
# would enter the model's arcs: on the clock ports every arc, on the data
# inputs their setup and hold checks. The views' script sets pbw_timing_views.
if {![info exists ::pbw_timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports -filter "direction == output" {prim_* ring_out_* scan_out*}]
set_load 10 [get_ports -filter "direction == output" axi_*]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Count port budgets from the mean clock arrival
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
set core_edge [pbw_at_mean_arrival clk]
set ring_edge [pbw_at_mean_arrival ring_clk]

# Front-end port, west edge
set prim_in [get_ports -filter "direction == input" prim_*]
set prim_out [get_ports -filter "direction == output" prim_*]
set_input_delay {*}$core_edge -max 470 $prim_in
set_input_delay {*}$core_edge -min 0 $prim_in
set_output_delay {*}$core_edge -max 470 $prim_out
set_output_delay {*}$core_edge -min 0 $prim_out

# AXI4 write master, east edge
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_edge -max 590 $axi_in
set_input_delay {*}$core_edge -min 0 $axi_in
set_output_delay {*}$core_edge -max 590 $axi_out
set_output_delay {*}$core_edge -min 0 $axi_out

# Configuration ring, north edge
set ring_in [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$ring_edge -max 4500 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 4500 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Scan ports
# Chains 0 to 8 shift on clk and chain 9 on ring_clk. A fifth of the shift period
# is left to the tester on each side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 2000 [get_ports {scan_in[9]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_edge -max 2000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[9]}]

# Scan enable
# It changes between shift and capture, and is timed in shift like the other scan
# inputs, with a fifth of the shift period left to the tester.
set_input_delay {*}$core_edge -max 2000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# Cut the flow's setup check from scan_en, which sign-off holds constant in both
# functional modes and times at 10 ns in shift. At 1.176 ns its 3,344 SE pins set
# the placed top's worst paths. The hold check stays.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# Scan paths at core speed
# The tester shifts at 10 ns, so the scan ports have no setup check at 1.176 ns. Their
# hold checks stay. The budgets above are timed in shift.
if {$mode ne "shift"} {
    set_false_path -setup -from $core_scan_in
    set_false_path -setup -to $core_scan_out
}

# Asynchronous inputs
# Each one enters a two-flop synchronizer, so only its wire and buffer delay is bounded
# (one core cycle) and its hold check is removed.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 1176
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Isolation enable
# pwr_iso_en also closes the clamps directly, ahead of its synchronizer. The controller
# raises it only once the block is drained, so a bound of one core cycle keeps all
# clamps within a cycle of each other. In sign-off modes it is a constant.
if {$mode eq "flow"} {
    set_input_delay 0 -clock clk [get_ports pwr_iso_en]
    set_max_delay -ignore_clock_latency -from [get_ports pwr_iso_en] 1176
    set_false_path -hold -from [get_ports pwr_iso_en]
}

# Crossings between clk and ring_clk
# The configuration goes through a committed copy and a synchronized toggle, and status
# through a request and acknowledge, so the data needs only a bound of one core cycle.
# In sign-off the bound names the registers of each side, so that scan_en, an input on
# clk, reaches the SE pins of the ring_clk registers in shift with the 10 ns of both
# clocks. The flow writes its constraints back with write_sdc, which cannot write such a
# register list so that it reads again, and there scan_en has no setup check anyway.
# The hold cuts name the same registers, so that scan_en keeps its hold check into the
# ring_clk registers in shift. In the flow, whose cuts are whole clocks, scan_en also
# arrives on ring_clk for hold, so that hold repair sees that path.
if {$mode eq "flow"} {
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1176
    set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1176
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
} else {
    set clk_registers [all_registers -clock clk]
    set ring_registers [all_registers -clock ring_clk]
    set_max_delay -ignore_clock_latency -from $clk_registers -to $ring_registers 1176
    set_max_delay -ignore_clock_latency -from $ring_registers -to $clk_registers 1176
    set_false_path -hold -from $clk_registers -to $ring_registers
    set_false_path -hold -from $ring_registers -to $clk_registers
}
