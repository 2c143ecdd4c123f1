# Cell models from Liberty

# Usage: GATESIM_CELLS=cells.v yosys -c cell_models.tcl
# The typical corner is enough because only the cells' functions are kept.
if {![info exists ::env(GATESIM_CELLS)]} {
  puts "cell_models: GATESIM_CELLS is not set"
  exit 1
}
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}

# Read every logic family of the three threshold voltages
# Liberty gives the clock gates only a state table, which read_liberty skips, so
# their model is written by hand in clock_gate.v.
set files {}
foreach family {AO OA INVBUF SIMPLE SEQ} {
  foreach threshold {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${threshold}_TT_nldm_2*]
    if {[llength $found] != 1} {
      puts "cell_models: expected one $family $threshold library at the typical corner, found [llength $found]"
      exit 1
    }
    lappend files {*}$found
  }
}
foreach file $files {
  puts "cell_models: reading [file tail $file]"
  yosys read_liberty -ignore_miss_func $file
}

# Drop unused internal state
yosys opt_clean

yosys write_verilog -noattr $::env(GATESIM_CELLS)
puts "cell_models: wrote $::env(GATESIM_CELLS)"
