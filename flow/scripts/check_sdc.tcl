# Constraint match check

# Reads the SDC again with each object query made strict, so that a name
# or pattern that matches nothing stops the flow instead of leaving a
# warning. Every pattern of a list is tried alone.
set sdc_file $::env(PBW_SDC_FILE)
set ::sdc_check_misses {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

# Wrap the queries
foreach query $queries {
  rename ::$query ::sdc_check_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    set quiet 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -quiet { set quiet 1 }
        -hierarchical - -hier - -regexp - -nocase - -hsc { lappend options $word }
        -of_objects - -filter - -hsc {
          lappend options $word [lindex $args [incr i]]
        }
        default { lappend patterns $word }
      }
    }
    set found [::sdc_check_QUERY {*}$args]
    if {$quiet} {
      return $found
    }
    if {![llength $found]} {
      lappend ::sdc_check_misses "QUERY $args"
    } elseif {[llength $patterns] == 1 && "-of_objects" ni $options} {
      foreach pattern [lindex $patterns 0] {
        if {![llength [::sdc_check_QUERY {*}$options -quiet $pattern]]} {
          lappend ::sdc_check_misses "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}

# Read the SDC again
set failed [catch {source $sdc_file} message]

# Restore the queries
foreach query $queries {
  rename ::$query ""
  rename ::sdc_check_$query ::$query
}
if {$failed} {
  error "constraint check: $sdc_file: $message"
}
foreach miss $::sdc_check_misses {
  puts "constraint check: matches nothing: $miss"
}
if {[llength $::sdc_check_misses]} {
  error "constraint check: [llength $::sdc_check_misses] queries in $sdc_file match nothing"
}
puts "constraint check: every query in [file tail $sdc_file] matches"
