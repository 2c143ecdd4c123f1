# Netlist from a database

# Usage: GATESIM_ODB=X.odb GATESIM_NETLIST=X.v openroad -exit -no_init write_netlist.tcl
foreach name {GATESIM_ODB GATESIM_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "write_netlist: $name is not set"
    exit 1
  }
}
if {![file exists $::env(GATESIM_ODB)]} {
  puts "write_netlist: $::env(GATESIM_ODB) does not exist"
  exit 1
}
puts "write_netlist: reading $::env(GATESIM_ODB)"
read_db $::env(GATESIM_ODB)

# Leave out taps, fillers and other cells without a signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(GATESIM_NETLIST)
puts "write_netlist: wrote $::env(GATESIM_NETLIST) without [llength $physical] physical-only masters"
