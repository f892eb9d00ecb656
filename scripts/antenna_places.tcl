read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# INSTANCES BY AREA
# Each instance is filed under every 20 um tile that its outline, widened by the reach below, touches.
set tile [expr {20 * $units}]
set reach [expr {round(0.5 * $units)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - $reach) / $tile}]} {$x <= ([$box xMax] + $reach) / $tile} {incr x} {
    for {set y [expr {([$box yMin] - $reach) / $tile}]} {$y <= ([$box yMax] + $reach) / $tile} {incr y} {
      lappend tiles($x,$y) $inst
    }
  }
}

proc distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  expr {hypot($dx, $dy)}
}

proc drivers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend found "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend found "port [$term getName]"
    }
  }
  if {![llength $found]} {
    return -
  }
  join $found ,
}

# MARKERS
# Each point is a gate in a standard cell, or the point where a macro gate's net reaches the macro's outline
# (scripts/check_antenna.py). Its pin is the input of the instance under it whose pin shapes lie nearest. A point on
# a macro's outline may lie in the GDS's outline and outside the LEF's by up to half a micron, so instances are
# taken within that distance.
set points [open $::env(ANTENNA_POINTS)]
set places [open $::env(ANTENNA_PLACES) w]
while {[gets $points line] >= 0} {
  lassign [split $line \t] index x_um y_um
  set x [expr {round($x_um * $units)}]
  set y [expr {round($y_um * $units)}]
  set key [expr {$x / $tile}],[expr {$y / $tile}]
  set under {}
  if {[info exists tiles($key)]} {
    foreach inst $tiles($key) {
      set box [$inst getBBox]
      if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach &&
          $y <= [$box yMax] + $reach} {
        lappend under $inst
      }
    }
  }
  if {![llength $under]} {
    puts $places [join [list $index - - - - -] \t]
    continue
  }
  set inst [lindex $under 0]
  set best ""
  set best_distance 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$term isInputSignal]} continue
    set gap [distance [$term getBBox] $x $y]
    if {$best eq "" || $gap < $best_distance} {
      set best $term
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    puts $places [join [list $index [$inst getName] [[$inst getMaster] getName] - - -] \t]
    continue
  }
  set net [$best getNet]
  puts $places [join [list $index [$inst getName] [[$inst getMaster] getName] [[$best getMTerm] getName] \
    [$net getName] [drivers $net]] \t]
}
close $points
close $places
