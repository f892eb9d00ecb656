# LOCAL TREE LIMITS
# Every register and SRAM clock pin sits four cells below the trunk: its head (a clock gate, or a buffer that
# stands in for one in front of free sinks), a root buffer beside the head, a group buffer and a leaf buffer.
# The tree builder only joins the clock ports to the heads (CTS_ARGS -clk_nets), so it never sees a register.
set ::leaf_sinks 8                ;# the kit's Liberty limits every output to eight loads
set ::leaf_span 250               ;# um, half perimeter of a leaf cluster
set ::free_group_sinks 64         ;# free sinks under one head: eight leaves
set ::free_group_span 600         ;# um, half perimeter of the sinks under one head
set ::wire_cap 0.17e-3            ;# pF per um, the fitted clock wire estimate at slow
# Each buffer is the smallest whose output slew stays within 80 ps at typical (Liberty, 70 ps at its input) for
# the estimated load, in pF. Loaded stages then all switch at about the same slew and so take about the same
# delay, and the clock pins keep a margin to the 150 ps limit for the routed wiring.
set ::buffer_loads {sg13g2_buf_1 0.017 sg13g2_buf_2 0.035 sg13g2_buf_4 0.062 sg13g2_buf_8 0.130 sg13g2_buf_16 0.260}
# A gate's output stage is that of sg13g2_buf_1 (same slews from 5 to 40 fF), so a buffer of that size stands in
# for a gate in front of free sinks, about 0.04 ns faster at slow and 0.02 ns at fast.
set ::head_buffer sg13g2_buf_1
set ::buffers_made 0
set ::sized_buffers {}

# Pins are lists {iterm x y capacitance}, locations in database units.
proc clock_pin {iterm} {
  lassign [$iterm getAvgXY] found x y
  set master [[$iterm getInst] getMaster]
  set lib_pin [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0]
  return [list $iterm $x $y [get_property $lib_pin capacitance]]
}

proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    incr sum_x [lindex $pin 1]
    incr sum_y [lindex $pin 2]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc half_perimeter {pins} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# Bisect across the longer side until each part has at most `count` pins within `span` um. The cut keeps the
# number of full parts small: a part of n pins becomes ceil(n / count) parts in the end.
proc split_pins {pins count span} {
  set total [llength $pins]
  if {$total <= $count && [half_perimeter $pins] <= $span} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set parts [expr {max(2, ($total + $count - 1) / $count)}]
  set first [expr {max(1, round(double($total) * ($parts / 2) / $parts))}]
  return [concat [split_pins [lrange $sorted 0 [expr {$first - 1}]] $count $span] \
    [split_pins [lrange $sorted $first end] $count $span]]
}

# The size for a buffer at (x, y) that drives `loads`, from their pins and an estimate of the wire: the mean of
# the net's half perimeter and its star length from the buffer.
proc buffer_size {x y loads} {
  set star 0
  set pin_cap 0.0
  foreach load $loads {
    incr star [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
    set pin_cap [expr {$pin_cap + [lindex $load 3]}]
  }
  set wire [expr {(double($star) / $::dbu + [half_perimeter [concat $loads [list [list {} $x $y 0]]]]) / 2.0}]
  set load_cap [expr {$pin_cap + $wire * $::wire_cap}]
  foreach {master limit} $::buffer_loads {
    if {$load_cap <= $limit} break
  }
  return $master
}

# A buffer at (x, y) that drives `loads`. Returns its input as a pin.
proc add_buffer {kind x y loads} {
  set master [expr {$kind eq "head" ? $::head_buffer : [buffer_size $x $y $loads]}]
  set name clock_${kind}_$::buffers_made
  incr ::buffers_made
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The net must not share its driver's name: sign-off found no parasitics for 961 such nets (run 36).
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {$kind ne "head"} {
    lappend ::sized_buffers $buffer
  }
  return [clock_pin [$buffer findITerm A]]
}

# Leaves among the sinks, each group of up to eight leaves driven from their centroid, and one root buffer beside
# the head that drives the groups. The head then always drives a single light load, which keeps a gate's delay
# that of its output stage, and every sink has the same depth whatever the size of its net. Returns the root's
# input.
proc add_local_tree {sinks head_x head_y} {
  set leaves {}
  foreach cluster [split_pins $sinks $::leaf_sinks $::leaf_span] {
    lassign [centroid $cluster] x y
    lappend leaves [add_buffer leaf $x $y $cluster]
  }
  set groups {}
  foreach cluster [split_pins $leaves $::leaf_sinks 1e9] {
    lassign [centroid $cluster] x y
    lappend groups [add_buffer group $x $y $cluster]
  }
  if {[llength $groups] > $::leaf_sinks} {
    utl::error FLW 992 "[llength $sinks] sinks need [llength $groups] groups, more than one root can drive"
  }
  return [add_buffer root $head_x $head_y $groups]
}

set ::db [ord::get_db]
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# CLOCK GATES AT THEIR REGISTERS
# Each gate goes to the centroid of its sinks, so that the gated net carries the distance rather than the free
# one. The gates are made FIRM once legal, because the tree builder would otherwise move them again, and
# post_cts.tcl releases them.
set gates {}
foreach inst [$::block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![[[$iterm getInst] getMaster] isSequential] && ![[$iterm getInst] isBlock]} {
      utl::error FLW 990 "[$inst getName] drives [$iterm getName], which is not a register clock pin"
    }
    lappend sinks [clock_pin $iterm]
  }
  lassign [centroid $sinks] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  [lindex [add_local_tree $sinks $x $y] 0] connect $output
  lappend gates $inst
}

# FREE SINKS
# Registers on a clock port's own net are gathered into groups of at most eight leaves within the group span,
# and each group gets a head buffer at its centroid in place of a gate. Each SRAM clock pin gets a head of its
# own beside the pin that drives it directly, three cells shorter than a register's branch, so that the SRAM
# can be clocked ahead of the registers that capture its read data (post_cts.tcl sets the lead).
set heads 0
set macro_heads 0
foreach clock {clk apb_clk} {
  set port_net [[$::block findBTerm $clock] getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    if {![[$inst getMaster] isSequential] && ![$inst isBlock]} {
      utl::error FLW 991 "$clock drives [$iterm getName], which is neither a clock gate nor a register"
    }
    lappend sinks [clock_pin $iterm]
  }
  set register_sinks {}
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[[$iterm getInst] isBlock]} {
      lassign $sink iterm x y
      set head_input [add_buffer head $x $y [list $sink]]
      [lindex $head_input 0] connect $port_net
      incr heads
      incr macro_heads
    } else {
      lappend register_sinks $sink
    }
  }
  set sinks $register_sinks
  foreach group [split_pins $sinks $::free_group_sinks $::free_group_span] {
    lassign [centroid $group] x y
    set head_input [add_buffer head $x $y [list [add_local_tree $group $x $y]]]
    [lindex $head_input 0] connect $port_net
    incr heads
  }
}

# LEGALIZE
# Legalizing moves some buffers far from where they were sized, such as one placed over an SRAM, so every buffer
# is sized again from the legal positions, loads before drivers, and legalized once more.
detailed_placement
set resized 0
foreach buffer $::sized_buffers {
  set output [$buffer findITerm X]
  lassign [$output getAvgXY] found x y
  set loads [lmap iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    clock_pin $iterm
  }]
  set master [buffer_size $x $y $loads]
  if {$master ne [[$buffer getMaster] getName]} {
    $buffer swapMaster [$::db findMaster $master]
    incr resized
  }
}
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
source flow/scripts/supplies.tcl
utl::report "Local clock trees: [llength $gates] gates and $heads free heads ($macro_heads at SRAMs), $::buffers_made buffers, $resized sized again"
