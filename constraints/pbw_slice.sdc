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
# Case analysis holds scan_en at 0 in func and at 1 in shift, so that each
# mode times only its own D or SI path through the scan flops.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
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
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs

# Spine interface
# Every port is registered in the slice and in the spine, and the spine hop
# is up to 400 um. Outside the slice, 700 ps (60% of the period) covers the
# spine register, the repeated hop and the skew between the two trees. The
# slice keeps 440 ps after uncertainty for its port buffer, the wire to the
# port register and its setup or clock-to-output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 700 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 700 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Slice number
# slice_id is tied to a constant at the top, so it never switches and its
# paths into the walker's bin decode are false.
set_false_path -from [get_ports slice_id*]
