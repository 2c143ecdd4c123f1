# Measured clock-to-output arcs of a timing view
#
# write_timing_model keeps one clock-to-output table an arc, taken from the
# slowest path to the output. With that arc alone, the level above would
# read hold at that output too late and miss hold misses there. Each
# output's arcs are therefore measured here over the model's loads, on the
# slowest and on the fastest paths: the level above takes the faster arc for
# hold and the slower one for setup. flow/scripts/merge_view.py puts both
# into the view.
#
# Port loads: in OpenSTA as installed here, a port's load changed with
# set_load after the port's net had been timed was not always taken: the
# reduced parasitics of the net kept the load of its first timing. The slice
# views of the closing run carried that fault, their arcs 11 to 13 ps late at
# FF below the SDC's 10 fF. Reading the parasitics again after each set_load
# gave the figures of a fresh session. ::fast_arcs::measure does that and
# fails unless every arc grows at every step of the loads, and
# ::fast_arcs::check compares the table with sessions of their own that set
# the smallest and the largest load before their first timing update.
# write_timing_model's own arcs showed the fault too, up to 16 ps early at
# 92 fF on the slice, and they leave out the wire from an output's driver to
# its pin, which at the top's ring outputs made them 247 ps early at 92 fF.
# merge_view.py therefore replaces them with the measured slowest arcs.

namespace eval ::fast_arcs {}

# The data outputs of the design, all outputs but the listed ones
proc ::fast_arcs::outputs {skipped} {
  set names {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name ni $skipped} {
      lappend names $name
    }
  }
  return $names
}

# Measure the fastest and the slowest arrival and slew of each output at each
# load, without derate, and write them as a table: port, load, clock, then
# rise, rise slew, fall, fall slew of the fastest paths and the same of the
# slowest paths. The clock launches every one of those paths.
proc ::fast_arcs::measure {outputs loads spef file} {
  unset_timing_derate

  # Outputs that no path reaches are tied off, and the model has no arc
  # for them either
  set timed {}
  set untimed {}
  foreach port $outputs {
    if {[find_timing_paths -path_delay min_max -to [get_ports $port]] eq ""} {
      lappend untimed $port
    } else {
      lappend timed $port
    }
  }
  if {$untimed ne ""} {
    puts "fast_arcs: [llength $untimed] outputs without a timed path: $untimed"
  }
  set outputs $timed

  set rows {}
  foreach load $loads {
    set_load $load [get_ports $outputs]
    read_spef $spef
    foreach port $outputs {
      set row [list $port $load]
      set clock ""
      foreach side {min max} {
        foreach edge {rise fall} {
          set path_end [find_timing_paths -path_delay $side -${edge}_to [get_ports $port]]
          if {$path_end eq ""} {
            error "fast_arcs: no $side path to $port"
          }
          set edge_clock [get_full_name [get_property $path_end startpoint_clock]]
          if {$clock eq ""} {
            set clock $edge_clock
          } elseif {$clock ne $edge_clock} {
            error "fast_arcs: $port is launched by $clock and by $edge_clock"
          }
          lappend row [sta::time_sta_ui [[$path_end path] arrival]] \
            [get_property [get_ports $port] slew_${side}_$edge]
        }
      }
      dict set rows $port $load [linsert [lrange $row 2 end] 0 $clock]
    }
  }

  # Every arc must grow with the load, or a load was not taken
  set bad 0
  foreach port $outputs {
    for {set i 1} {$i < [llength $loads]} {incr i} {
      set before [dict get $rows $port [lindex $loads [expr {$i - 1}]]]
      set after [dict get $rows $port [lindex $loads $i]]
      foreach column {1 3 5 7} edge {"fastest rise" "fastest fall" "slowest rise" "slowest fall"} {
        if {[lindex $after $column] - [lindex $before $column] < 0.01} {
          if {$bad < 10} {
            puts "fast_arcs: $port $edge: [format %.2f [lindex $before $column]] ps at\
                  [lindex $loads [expr {$i - 1}]] fF and [format %.2f [lindex $after $column]] ps at\
                  [lindex $loads $i] fF"
          }
          incr bad
        }
      }
    }
  }
  if {$bad} {
    error "fast_arcs: $bad arcs do not grow with the load, so a port load was not taken"
  }

  set channel [open $file w]
  foreach load $loads {
    foreach port $outputs {
      puts $channel [join [list $port $load {*}[dict get $rows $port $load]] "\t"]
    }
  }
  close $channel
  puts "fast_arcs: [llength $outputs] outputs at [llength $loads] loads, every arc grows with the load"
}

# Check the measured table against a fresh session
# Called in a session of its own that set the load on every output before
# its first timing update, so that no stale reduction can enter. Every
# arrival at that load must match the table within 0.5 ps.
proc ::fast_arcs::check {outputs load file} {
  unset_timing_derate
  set table {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 11} {
      error "fast_arcs: line not understood in $file: $line"
    }
    if {abs([lindex $fields 1] - $load) < 0.005} {
      dict set table [lindex $fields 0] [lrange $fields 2 end]
    }
  }
  close $channel
  set bad 0
  set compared 0
  foreach port $outputs {
    if {![dict exists $table $port]} {
      if {[find_timing_paths -path_delay min_max -to [get_ports $port]] eq ""} {
        continue
      }
      error "fast_arcs: $port at $load fF is missing in $file"
    }
    set row [dict get $table $port]
    foreach {side edge column} {min rise 1 min fall 3 max rise 5 max fall 7} {
      set path_end [find_timing_paths -path_delay $side -${edge}_to [get_ports $port]]
      if {$path_end eq ""} {
        error "fast_arcs: no $side path to $port"
      }
      set fresh [sta::time_sta_ui [[$path_end path] arrival]]
      incr compared
      if {abs($fresh - [lindex $row $column]) > 0.5} {
        if {$bad < 10} {
          puts "fast_arcs: $port $side $edge at $load fF: [format %.2f [lindex $row $column]] ps in\
                the table, [format %.2f $fresh] ps in a fresh session"
        }
        incr bad
      }
    }
  }
  if {$bad} {
    error "fast_arcs: $bad of $compared arrivals at $load fF differ from a fresh session"
  }
  puts "fast_arcs: all $compared arrivals at $load fF match a fresh session within 0.5 ps"
}
