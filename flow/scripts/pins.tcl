# PINS FROM RELEASE 1.0
# Release 1.1 takes the place of release 1.0 at the top, so every signal pin is placed where 1.0's layout has
# it, with the same layer and size, from the start file that sign-off's frozen check also reads (PIN_START_DEF,
# a cut-down copy of 1.0's routed DEF). place_pin fixes each pin, so the pin placer that follows moves none.
# The edge plan that 1.0's pins came from (north centre gap, west band, wave pins below the ring SRAM and probe
# pins above it) is described in the plan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set def_file $::env(PIN_START_DEF)
set stream [open $def_file]
set text [read $stream]
close $stream
if {![regexp {\nPINS [0-9]+ ;(.*)\nEND PINS} $text -> section]} {
  utl::error FLW 912 "$def_file has no PINS section"
}
set placed 0
set seen {}
foreach entry [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name]} {
    continue
  }
  if {[regexp {USE (POWER|GROUND)} $entry]} {
    continue
  }
  set shape {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)}
  set place {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$}
  if {![regexp $shape $entry -> layer x1 y1 x2 y2] || ![regexp $place [string trim $entry] -> x y]} {
    utl::error FLW 913 "pin $name in $def_file has no single layer shape placed N"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 914 "pin $name of $def_file is not a port of the design"
  }
  set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]]
  set size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
  place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
  lappend seen $name
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $seen} {
    utl::error FLW 915 "port [$bterm getName] has no pin in $def_file"
  }
}
puts "Pins: $placed placed from $def_file"
