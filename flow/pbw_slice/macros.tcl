# Register file placement

# The bin-state register files (64x64) stand at the bottom left and the tail
# register files (128x64) at the bottom right, each group as two columns of
# two, flush with the bottom core edge. Every column has a pin channel on
# its left for the M4 pins. The encoder and packer fill the gap between the
# groups. Positions snap to 0.432 um in x (sites and M5 tracks) and to
# 2.16 um in y (rows and the M4 tracks of the pins).
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x_step [expr {round(0.432 * $dbu)}]
set y_step [expr {round(2.16 * $dbu)}]

# Channel width
# About 210 pins leave each macro on M4. Where they all turn upright in the
# channel beside a column, half of its M3 and M5 tracks (27.8 and 20.8 per um)
# carry them: 8.6 um for one macro. The lower macro of a column also escapes
# over the upper one on M5 and M6, which the macros do not block, so a
# column's channel is 10 um.
set channel [expr {round(10.0 * $dbu)}]

# Collect the groups by master
set groups [dict create left {} right {}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { dict lappend groups left $inst }
    fakeregfile_128x64 { dict lappend groups right $inst }
  }
}
foreach side {left right} {
  if {[llength [dict get $groups $side]] != 4} {
    error "macro placement: expected four register files on the $side, found [llength [dict get $groups $side]]"
  }
}

proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}
proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

# Place each group as two columns of two
# The left group is laid out from the left core edge and the right group
# from the right one, so that every channel keeps its full width after the
# snap.
set blockages {}
foreach side {left right} {
  set insts [dict get $groups $side]
  set width [[[lindex $insts 0] getMaster] getWidth]
  set height [[[lindex $insts 0] getMaster] getHeight]
  if {$side eq "left"} {
    set edge [$core xMin]
  } else {
    set edge [$core xMax]
  }
  foreach column {0 1} {
    if {$side eq "left"} {
      set x [snap_up [expr {$edge + $channel}] $x_step]
      set edge [expr {$x + $width}]
      set members [lrange $insts [expr {2 * $column}] [expr {2 * $column + 1}]]
    } else {
      set x [snap_down [expr {$edge - $width}] $x_step]
      set edge [expr {$x - $channel}]
      set members [lrange $insts [expr {4 - 2 * $column - 2}] [expr {4 - 2 * $column - 1}]]
    }
    set y [$core yMin]
    foreach inst $members {
      $inst setOrient R0
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set top [expr {$y + $height}]
      set y [snap_up $top $y_step]
    }
    lappend blockages [list [expr {$x - $channel}] [$core yMin] $x $top]
  }
}

# Keep the channels sparse
# The channels take cells at 40% at most, so the hold and repair buffers of
# the register file pins sit beside them and the routes still get through.
foreach box $blockages {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity 40
}
puts "macros: 8 register files placed, channels [format %.2f [expr {double($channel) / $dbu}]] um"
