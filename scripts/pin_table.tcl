read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# PIN SHAPES
# Edge is the die edge that a shape touches. Supply straps lie inside the outline.
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edges {}
      foreach {edge touches} [list \
          north [expr {[$box yMax] == [$die yMax]}] east [expr {[$box xMax] == [$die xMax]}] \
          south [expr {[$box yMin] == [$die yMin]}] west [expr {[$box xMin] == [$die xMin]}]] {
        if {$touches} {
          lappend edges $edge
        }
      }
      if {[llength $edges] > 1} {
        error "[$bterm getName] touches the edges $edges"
      }
      set edge [expr {[llength $edges] ? [lindex $edges 0] : "inside"}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set along [expr {$edge in {east west} ? $y : $x}]
      set row [list [lsearch {north east south west inside} $edge] $along [$bterm getName] \
        [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] [um $x] [um $y] \
        [um [$box getDX]] [um [$box getDY]]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $row
      } else {
        if {$edge eq "inside"} {
          error "signal pin [$bterm getName] lies inside the outline"
        }
        lappend signals $row
      }
    }
  }
}

# TABLE
proc table {rows} {
  set headings {Pin Direction Edge Layer {x (um)} {y (um)} {Width (um)} {Height (um)}}
  set widths [lmap heading $headings {string length $heading}]
  # Tcl sorts are stable, so the last key is the first.
  set sorted [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]]
  set cells [lmap row $sorted {lrange $row 2 end}]
  foreach row $cells {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [join [lmap width $widths heading $headings {format %-*s $width $heading}] "  "] $rule]
  foreach row $cells {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set outline [format "%.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set stream [open $::env(PINS_OUT) w]
puts $stream "Huahine-SSS pins
================

This file is generated from the routed database by \`\`scripts/pin_table.tcl\`\` (\`\`make pins\`\`). Do not edit it.

The outline is $outline um. Positions are the centres of the pin shapes, measured from the lower left corner
of the outline. Signal pins are listed by edge (north, east, south, west) and then along the edge, from left to
right or from bottom to top. Each supply pin has one row for each of its shapes, from left to right.

Signal pins
-----------

[table $signals]

Supply pins
-----------

[table $supplies]"
close $stream
utl::report "[llength $signals] signal pin shapes and [llength $supplies] supply pin shapes written to $::env(PINS_OUT)"
