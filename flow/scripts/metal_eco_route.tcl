# Release 1.2 ECO, routing stage. The router would move wires of nets that it was not asked to touch, so this
# scratch session reads the edited DEF, turns the wires of every other net into special wiring, which the router
# keeps as fixed shapes, and routes the changed nets alone. The session reads the DEF, not the database, as the
# conversion on a database read with read_db was not tried.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set work $::env(ECO12_WORK)
read_def $work/edited.def
set block [ord::get_db_block]

set stream [open $work/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $stream]] \n] {
  dict set changed $name 1
}
close $stream

# NETS IN THE WAY
# A spare's output was open in release 1.1, so a wire of another net may cover every place where the router can
# land a via on it. The first routing pass names such nets in its violations, and the second pass routes them
# again with the changed ones.
if {[info exists ::env(ECO12_FREE)] && [file exists $::env(ECO12_FREE)]} {
  set stream [open $::env(ECO12_FREE)]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 966 "ECO route: net $name to route again is missing"
    }
    dict set changed $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $stream
}
set stream [open $work/routed_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream

# HELD WIRES
set tech [[ord::get_db] getTech]
set held_wires [dict create]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  dict set held_wires [$net getName] $swire
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

# The path iterator leaves out the small patches that the router added for minimum area, so they are read from
# the DEF, or a new wire could run over them.
set stream [open $work/edited.def]
set text [read $stream]
close $stream
set nets_text [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set patches 0
foreach entry [lrange [split [regsub -all {\n\s*- } $nets_text "\x01"] "\x01"] 1 end] {
  set name [lindex [split [string trim $entry]] 0]
  if {![dict exists $held_wires $name]} continue
  set swire [dict get $held_wires $name]
  foreach {match layer x y x1 y1 x2 y2} [regexp -all -inline \
      {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $entry] {
    odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
      [expr {$y + $y2}] NONE
    incr patches
  }
}
puts "ECO route: $held nets held as $shapes fixed shapes and $patches patches, [dict size $changed] nets to route"

# ROUTING
# Global routing does not count the held wires, which fill most of Metal2 and Metal3 in the logic, and long
# Metal3 runs broke the antenna rule at the loads' gates, where no diode may be added. Metal2 and Metal3 are
# therefore closed to global routing, and the detailed router drops to the pins from Metal4 and Metal5.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 $::env(ECO12_LOW_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(ECO12_LOW_LAYER_ADJUSTMENT)
global_route -verbose -allow_congestion
repair_antennas -jumper_only
detailed_route -droute_end_iter $::env(ECO12_ROUTE_ITERATIONS) -verbose 1 -output_drc $work/route_drc.rpt
# Antennas may not be mended with diodes, since no cell may be added, so a violating net's global route gets
# layer jumps and is routed again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -jumper_only
  detailed_route -droute_end_iter $::env(ECO12_ROUTE_ITERATIONS) -verbose 1 -output_drc $work/route_drc.rpt
  incr rounds
}
set antenna_nets [check_antennas -report_file $work/antennas.rpt]

# Held nets named in the remaining violations.
set stream [open $work/route_drc.rpt]
set report [read $stream]
close $stream
set violations [regexp -all {violation type:} $report]
set blocking [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  if {![dict exists $changed $name]} {
    dict set blocking $name 1
  }
}
set stream [open $work/blocking_nets.txt w]
puts $stream [join [lsort [dict keys $blocking]] \n]
close $stream
puts "ECO route: $violations violations, $antenna_nets antenna nets, [dict size $blocking] held nets in the violations: [join [dict keys $blocking]]"

write_def $work/routed.def
