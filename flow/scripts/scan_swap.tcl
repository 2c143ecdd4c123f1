# Scan flop swap

# Each plain flop is replaced by its scan twin under the same name. The
# kit's scan flops mirror the plain ones (DFFHQN to SDFH, both with QN only),
# so every functional pin keeps its net. SE goes to the scan enable port and
# SI is left open for the stitch after placement.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_name $::env(SCAN_ENABLE)
set enable_port [$block findBTerm $enable_name]
if {$enable_port eq "NULL"} {
  error "scan swap: no port $enable_name"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_name]
  $enable_port connect $enable_net
}

# Build the plain-to-scan master map
set scan_map [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach {plain scan} $::env(SCAN_FLOP_MAP) {
      if {[regexp "^${plain}(x\\d+_.*)$" [$master getName] -> suffix]} {
        set twin [$db findMaster ${scan}${suffix}]
        if {$twin eq "NULL"} {
          error "scan swap: [$master getName] has no scan twin ${scan}${suffix}"
        }
        dict set scan_map [$master getName] $twin
      }
    }
  }
}

# Swap the flops
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} continue
  set name [$inst getName]
  set twin [dict get $scan_map $master_name]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan swap: $swapped flops swapped for scan flops"
