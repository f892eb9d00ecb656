# Release 1.2 ECO, last stage: the routed nets' wires from the scratch session go into the edited database, which
# becomes the variant's 6_1_fill.odb. The edited database is release 1.1's with the new connections, so it keeps
# 1.1's object order and module hierarchy, which a database read from a DEF loses (the abstract's pin order and
# the SPEF's names with a hierarchy divider in them depend on them).
read_db $::env(ECO12_WORK)/edited.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set stream [open $::env(ECO12_WORK)/routed_nets.txt]
set routed [split [string trim [read $stream]] \n]
close $stream
set stream [open $::env(ECO12_WORK)/routed.def]
set text [read $stream]
close $stream
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]

# DEF ENTRIES
set entries [dict create]
foreach entry [lrange [split [regsub -all {\n\s*- } $nets "\x01"] "\x01"] 1 end] {
  dict set entries [lindex [split [string trim $entry]] 0] $entry
}

# WIRES
set encoded 0
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $entries $name]} {
    utl::error FLW 969 "ECO load: net $name is missing from the database or the routed DEF"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set entry [dict get $entries $name]
  set start [string first "+ ROUTED" $entry]
  if {$start < 0} {
    continue
  }
  set routing [string range $entry [expr {$start + 8}] end]
  set routing [string trimright [string trim $routing] ";"]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path [split [regsub -all {\s+NEW\s+} $routing "\x01"] "\x01"] {
    set tokens [regexp -all -inline {\([^)]*\)|\S+} [string trim $path]]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      utl::error FLW 970 "ECO load: net $name uses unknown layer [lindex $tokens 0]"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set rect 0
    foreach token [lrange $tokens 1 end] {
      if {[string index $token 0] eq "("} {
        set values [string trim $token "() "]
        if {$rect} {
          $encoder addRect {*}$values
          set rect 0
          continue
        }
        lassign $values px py ext
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        if {$ext ne ""} {
          $encoder addPoint $x $y $ext
        } else {
          $encoder addPoint $x $y
        }
      } elseif {$token eq "RECT"} {
        set rect 1
      } else {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            utl::error FLW 971 "ECO load: net $name uses unknown via $token"
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
  incr encoded
}
utl::report "ECO load: wires of $encoded nets taken from the routing session"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(ECO12_WORK)/loaded.def
