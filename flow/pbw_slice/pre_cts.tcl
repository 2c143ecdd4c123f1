# Clock tree setup

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, about three times the M5
# wires that carry the tree, and it makes the builder add levels.
set_wire_rc -clock -layer M5

# Take the register files off the clock
# The tree builder gives macro clock pins a tree of their own, balanced apart
# from the flops. Their pins are detached here and hung on the register tree
# in post_cts.tcl.
set ::register_file_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ::register_file_clock_pins $iterm [$net getName]
        $iterm disconnect
      }
    }
  }
}
puts "pre_cts: detached [expr {[llength $::register_file_clock_pins] / 2}] register file clock pins"
