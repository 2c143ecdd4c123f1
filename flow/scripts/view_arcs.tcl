# Measured arcs of a timing view
#
# write_timing_model writes scalar setup and hold arcs and clock-to-output
# tables indexed by load alone, all with an ideal edge at the clock pin, and
# its constraints leave out the block's own derates. The level above then
# loses the slew that its tree and wires bring to the block's pins and the
# on-chip variation inside the block: flat timing read setup across the
# slice ports up to 88 ps worse than the views, and hold up to 33 ps
# different. This script measures, in the views' session and without clock
# uncertainty:
#   - for each input, the setup and hold constraint against its clock, over
#     the clock pin's slew and the input's own slew, with the block's derates
#     (the level above derates the block's delays, not its checks);
#   - for each output, the clock-to-output delay and slew of the slowest and
#     of the fastest path, over the clock pin's slew and the output's load,
#     without derate, which the level above applies to them as to its own
#     cells.
# flow/scripts/merge_view.py puts them into the view in place of the model's
# own arcs: the slowest paths as the plain arc, the fastest as an arc under
# the condition !scan_en.
#
# One arc holds one table, and OpenSTA takes a conditional arc whose
# condition holds in place of the plain one. In the functional modes, which
# hold scan_en low, the level above therefore times both setup and hold at
# the block's outputs on the fastest paths: hold as in flat timing, setup
# early by the spread between the slowest and the fastest path, which
# OpenSTA draws from the pins' minimum and maximum capacitances (up to 18 ps
# at FF and 33 ps at SS on the slice). Where scan_en is free, both arcs
# count and both checks match. Hold is the check that a view must not read
# late; setup at the slice's outputs has several hundred ps of slack, and
# flat timing times it exactly.
#
# Port loads: in OpenSTA as installed here, a port's load changed with
# set_load after the port's net had been timed was not always taken: the
# reduced parasitics of the net kept the load of its first timing. The slice
# views of the closing run carried that fault, their arcs 11 to 13 ps late at
# FF below the SDC's 10 fF, and write_timing_model's own arcs showed it too.
# The parasitics are therefore read again after each set_load, which gave the
# figures of a fresh session, every output arc must grow with the load, and
# ::view_arcs::check compares the tables with sessions of their own that set
# the slews and the load before their first timing update.

namespace eval ::view_arcs {}

# The ports of the design, all but the listed ones and the clocks' sources
proc ::view_arcs::ports {direction skipped} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set names {}
  foreach port [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set listed 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      lappend names $name
    }
  }
  return $names
}

# The clock of each timed input (capturing) or output (launching); ports
# that no path reaches are left out
proc ::view_arcs::clocks {direction names} {
  set result {}
  foreach name $names {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $name] -path_delay min_max -group_path_count 100]
    } else {
      set ends [find_timing_paths -to [get_ports $name] -path_delay min_max -group_path_count 100]
    }
    set found {}
    foreach end $ends {
      if {$direction eq "input"} {
        set clock [$end target_clk]
      } else {
        set clock [get_property $end startpoint_clock]
      }
      if {$clock ni {"" NULL}} {
        lappend found [get_full_name $clock]
      }
    }
    set found [lsort -unique $found]
    if {$direction eq "output" && $found ne ""
        && ([find_timing_paths -to [get_ports $name] -path_delay max] eq ""
            || [find_timing_paths -to [get_ports $name] -path_delay min] eq "")} {
      # An output timed for one check only, such as scan_out in a functional
      # mode, keeps the model's arcs
      puts "view_arcs: $name is timed for one check only and keeps the model's arcs"
    } elseif {[llength $found] > 1} {
      # A port that meets two clocks, such as a reset into both domains,
      # keeps the model's own arcs
      puts "view_arcs: $name meets the clocks $found and keeps the model's arcs"
    } elseif {$found ne ""} {
      dict set result $name [lindex $found 0]
    }
  }
  return $result
}

# Set the slew at every clock source
proc ::view_arcs::set_clock_slew {slew} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_ports [get_full_name $pin]]
    }
  }
  set_input_transition $slew $sources
}

# The path end of the worst slack among those found, or "" without one
proc ::view_arcs::worst {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Measure every table and write it: one line a port, check, slews or load
proc ::view_arcs::measure {inputs outputs clock_slews data_slews loads spef file} {
  unset_clock_uncertainty -setup -hold [all_clocks]
  set channel [open $file w]

  # Constraints: each input launched at its clock's ideal edge. A setup
  # constraint is the period less the worst setup slack from the input, and a
  # hold constraint the negative worst hold slack. They keep the block's
  # derates, late on the data and early on the clock inside the block for
  # setup and the other way for hold, because the level above derates the
  # block's delays but not its timing checks.
  dict for {name clock} $inputs {
    unset_input_delay [get_ports $name]
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
  }
  set count 0
  foreach clock_slew $clock_slews {
    set_clock_slew $clock_slew
    foreach data_slew $data_slews {
      set_input_transition $data_slew [get_ports [dict keys $inputs]]
      dict for {name clock} $inputs {
        set period [get_property [get_clocks $clock] period]
        foreach {check side} {setup max hold min} {
          set row [list in $name $check $clock $clock_slew $data_slew]
          foreach edge {rise fall} {
            set end [worst -${edge}_from [get_ports $name] -path_delay $side]
            if {$end eq ""} {
              lappend row -
              continue
            }
            set slack [get_property $end slack]
            lappend row [expr {$check eq "setup" ? $period - $slack : -$slack}]
          }
          puts $channel [join $row "\t"]
          incr count
        }
      }
    }
  }

  # Clock-to-output arcs of the slowest and the fastest paths, without derate
  unset_timing_derate
  set rows {}
  foreach clock_slew $clock_slews {
    set_clock_slew $clock_slew
    foreach load $loads {
      set_load $load [get_ports [dict keys $outputs]]
      read_spef $spef
      dict for {name clock} $outputs {
        foreach side {max min} {
          set row [list]
          foreach edge {rise fall} {
            set end [worst -path_delay $side -${edge}_to [get_ports $name]]
            if {$end eq ""} {
              error "view_arcs: no $side path to $name"
            }
            lappend row [sta::time_sta_ui [[$end path] arrival]] \
              [get_property [get_ports $name] slew_${side}_$edge]
          }
          dict set rows $name $side $clock_slew $load $row
          puts $channel [join [list out $name $side $clock $clock_slew $load {*}$row] "\t"]
          incr count
        }
      }
    }
  }
  close $channel

  # Every output arc must grow with the load, or a load was not taken
  set bad 0
  dict for {name clock} $outputs {
    foreach side {max min} {
      foreach clock_slew $clock_slews {
        for {set i 1} {$i < [llength $loads]} {incr i} {
          set before [dict get $rows $name $side $clock_slew [lindex $loads [expr {$i - 1}]]]
          set after [dict get $rows $name $side $clock_slew [lindex $loads $i]]
          foreach column {0 2} edge {rise fall} {
            if {[lindex $after $column] - [lindex $before $column] < 0.01} {
              if {$bad < 10} {
                puts "view_arcs: $name $side $edge at clock slew $clock_slew ps:\
                      [format %.2f [lindex $before $column]] ps at [lindex $loads [expr {$i - 1}]] fF\
                      and [format %.2f [lindex $after $column]] ps at [lindex $loads $i] fF"
              }
              incr bad
            }
          }
        }
      }
    }
  }
  if {$bad} {
    error "view_arcs: $bad output arcs do not grow with the load, so a port load was not taken"
  }
  puts "view_arcs: [dict size $inputs] inputs and [dict size $outputs] outputs, $count table lines,\
        every output arc grows with the load"
}

# Compare the tables with a fresh session
# Called in a session of its own that set the clock slew, the input slew and
# the load before its first timing update. Every figure of the table at
# those values must match the session's own within 0.5 ps.
proc ::view_arcs::check {inputs outputs clock_slew data_slew load file} {
  unset_clock_uncertainty -setup -hold [all_clocks]
  dict for {name clock} $inputs {
    unset_input_delay [get_ports $name]
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
  }
  set table {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    lassign $fields kind name what clock slew second
    if {$kind eq "in" && [llength $fields] == 8 && abs($slew - $clock_slew) < 0.005
        && abs($second - $data_slew) < 0.005} {
      dict set table in $name $what [lrange $fields 6 7]
    } elseif {$kind eq "out" && [llength $fields] == 10 && abs($slew - $clock_slew) < 0.005
              && abs($second - $load) < 0.005} {
      dict set table out $name $what [list [lindex $fields 6] [lindex $fields 8]]
    } elseif {$kind ni {in out} || [llength $fields] ni {8 10}} {
      error "view_arcs: line not understood in $file: $line"
    }
  }
  close $channel
  set bad 0
  set compared 0
  proc ::view_arcs::compare {name what edge stored fresh} {
    upvar bad bad compared compared
    incr compared
    if {$stored eq "-" && $fresh eq "-"} return
    if {$stored eq "-" || $fresh eq "-" || abs($stored - $fresh) > 0.5} {
      if {$bad < 10} {
        puts "view_arcs: $name $what $edge: $stored in the table, $fresh in a fresh session"
      }
      incr bad
    }
  }
  dict for {name clock} $inputs {
    if {![dict exists $table in $name]} {
      error "view_arcs: $name is missing in $file"
    }
    set period [get_property [get_clocks $clock] period]
    foreach {check side} {setup max hold min} {
      foreach edge {rise fall} stored [dict get $table in $name $check] {
        set end [worst -${edge}_from [get_ports $name] -path_delay $side]
        if {$end eq ""} {
          set fresh -
        } else {
          set slack [get_property $end slack]
          set fresh [expr {$check eq "setup" ? $period - $slack : -$slack}]
        }
        compare $name $check $edge $stored $fresh
      }
    }
  }
  unset_timing_derate
  dict for {name clock} $outputs {
    if {![dict exists $table out $name]} {
      error "view_arcs: $name is missing in $file"
    }
    foreach side {max min} {
      foreach edge {rise fall} stored [dict get $table out $name $side] {
        set end [worst -path_delay $side -${edge}_to [get_ports $name]]
        set fresh [expr {$end eq "" ? "-" : [sta::time_sta_ui [[$end path] arrival]]}]
        compare $name $side $edge $stored $fresh
      }
    }
  }
  if {$bad} {
    error "view_arcs: $bad of $compared figures differ from a fresh session"
  }
  puts "view_arcs: all $compared figures at clock slew $clock_slew ps, input slew $data_slew ps and\
        $load fF match a fresh session within 0.5 ps"
}
