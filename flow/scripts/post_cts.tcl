# CONSTRAINTS
# Port delays count from the mean clock arrival, which exists only once the tree is built, so the constraints
# are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)

# CLOCK GATES
# clock_tree.tcl held the gates at their registers while the tree was built. They are ordinary cells again for
# repair and legalization.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# HEAD LATENCY
# Every clock pin sits four cells below its head, but a small net's light stages switch faster than a large
# net's loaded ones, and the trunk reaches the heads at different times. On release 1.3's placement the heads'
# sinks spread from 1.71 to 2.21 ns at slow on global-route parasitics, 0.60 ns of skew against a 0.6 ns limit
# (run 36). Each head whose sinks arrive early on average, against the latest head of its clock, gets a chain of
# sg13g2_buf_1 between itself and its root buffer, one for each whole pad delay of the difference. The pads of a
# gate sit on its gated side, so they switch only when it is enabled.
#
# An SRAM's read data is captured by registers of the same clock, and its access time (6.86 ns at slow) took all
# but 0.03 ns of the 7.69 ns period when its clock pin came 0.27 ns after theirs (release 1.3 retimed, run 40).
# An SRAM's own head is therefore padded against the latest register head less a lead, so that the SRAM is
# clocked between `sram_lead` and `sram_lead` plus one pad before the registers. The SRAM inputs lose that lead
# from 4.5 ns of setup margin and gain it at hold. The registers' heads are judged among themselves.
set pad_delay 0.11                ;# ns, sg13g2_buf_1 into sg13g2_buf_1 at slow
set sram_lead 0.2                 ;# ns at slow
estimate_parasitics -placement
proc head_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}
set heads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set output [$inst findITerm GCLK]
    set input [$inst findITerm CLK]
  } elseif {[string match clock_head_* [$inst getName]]} {
    set output [$inst findITerm X]
    set input [$inst findITerm A]
  } else {
    continue
  }
  set clock [get_property [get_pins "[$inst getName]/[[$input getMTerm] getName]"] clocks]
  set sinks [head_sinks [$output getNet]]
  set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set macro 0
  foreach pin $sinks {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      set macro 1
    }
  }
  lappend heads [list $inst $output [get_name $clock] $mean $macro]
  if {$macro} continue
  if {![info exists latest([get_name $clock])] || $mean > $latest([get_name $clock])} {
    set latest([get_name $clock]) $mean
  }
}
set pads 0
set macro_pads 0
foreach head $heads {
  lassign $head inst output clock mean macro
  set target [expr {$macro ? $latest($clock) - $sram_lead : $latest($clock)}]
  set count [expr {max(0, int(($target - $mean) / $pad_delay))}]
  if {$macro} {
    utl::report [format "SRAM head %s: sinks at %.3f ns, latest register head %.3f ns, %d pads" [$inst getName] \
      $mean $latest($clock) $count]
    incr macro_pads $count
  }
  if {$count == 0} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $root_pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clock_pad -net_name clock_pad_net
    incr pads
  }
}
foreach net [$block getNets] {
  if {[string match clock_pad_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement
utl::report "Head latency: $pads pads on [llength $heads] heads, $macro_pads of them at SRAM heads"

# CLOCK FANOUT
# The local trees hold eight loads a net by construction, but a branch point of the tree builder's trunk could
# hold more, over the cells' fanout limit (none did on release 1.1's placement). Such a driver gets twins beside
# it on the same input net, and its loads are shared out in order of position, eight at most to each.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set loads [lsort -integer -index 1 $loads]
  set parts [expr {([llength $loads] + 7) / 8}]
  lassign [$driver getLocation] x y
  for {set part 1} {$part < $parts} {incr part} {
    set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_twin_$part"]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    set twin_net [odb::dbNet_create $block "[$net getName]_twin_$part"]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    foreach load [lrange $loads [expr {$part * [llength $loads] / $parts}] [expr {($part + 1) * [llength $loads] / $parts - 1}]] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $twin_net
    }
  }
  incr split
}
utl::report "Clock fanout: $split drivers split"
source flow/scripts/supplies.tcl
estimate_parasitics -placement

# REPAIR
# Both corners are loaded, so setup is repaired at slow and hold at fast and slow in one pass, delay cells on
# the SRAM inputs included.
repair_timing_helper

# LEGALIZE
detailed_placement
check_placement -verbose
source flow/scripts/supplies.tcl
