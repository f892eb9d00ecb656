# Release 1.2, metal-only ECO on release 1.1's routed layout. The ring's inbound counts restart when the line
# pairs in force change and stay cleared while no pair is in force, and between steps wave_in_ready is
# held low while a written pair change waits for the next step start. The patch builds these from spare cells of
# the ring region and moves the ring's own inputs of the start command onto the new restart signal. No cell is
# added, moved or removed. This stage edits the connections and writes a DEF in which only the changed nets lack wires.
read_db $::env(ECO12_BASE_ODB)
set block [ord::get_db_block]
set out_dir $::env(ECO12_WORK)

# CELL KINDS
proc is_register {inst} {
  regexp {^sg13g2_(sdf|dfr|dll|dlh|s?lgcp)|^RM_} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sink_pins {net} {
  lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

# Registers reached from a net through combinational cells, by instance name.
proc fanout_registers {net} {
  set found {}
  set waiting [list $net]
  set seen [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [sink_pins $net] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend waiting $next
      }
    }
  }
  dict keys $found
}

# Input pins below a net's buffers and inverters, each with its polarity against the net.
proc leaf_pins {net polarity} {
  set leaves {}
  foreach iterm [sink_pins $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend leaves {*}[leaf_pins [output_net $inst] $polarity]
    } elseif {[is_inverter $inst]} {
      lappend leaves {*}[leaf_pins [output_net $inst] [expr {!$polarity}]]
    } else {
      lappend leaves [list $iterm $polarity]
    }
  }
  return $leaves
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# START COMMAND INPUTS OF THE RING
# Every gate below the start register whose cone reaches a ring register takes the new restart signal instead,
# except the wave-valid flags, which keep the start command so that reads go on while the ring is held. Outside
# the ring such a gate may reach only the registers that the ring's raise check feeds.
set start_register [$block findInst {u_regs.start$_DFF_PN0_}]
set start_net [[$start_register findITerm Q] getNet]
set raise_check_users {u_regs.written_limit* u_regs.g_line_end* u_regs.u_line_enable_gate* u_apb_cdc.response_error*}
set moves {}
set changed_nets [dict create]
foreach leaf [leaf_pins $start_net 1] {
  lassign $leaf iterm polarity
  set inst [$iterm getInst]
  if {[is_register $inst]} continue
  set registers [fanout_registers [output_net $inst]]
  set ring {}
  set held {}
  set other {}
  foreach name $registers {
    if {[string match u_ring.wave_valid* $name]} {
      lappend held $name
    } elseif {[string match u_ring.* $name]} {
      lappend ring $name
    } elseif {![llength [lmap pattern $raise_check_users { if {![string match $pattern $name]} continue; set pattern }]]} {
      lappend other $name
    }
  }
  if {![llength $ring]} continue
  if {[llength $held] || [llength $other]} {
    utl::error FLW 961 "ECO: [pin_name $iterm] reaches the ring and also [lindex [concat $held $other] 0]"
  }
  set raise_path [expr {[llength $registers] > [llength $ring]}]
  lappend moves [list $iterm $polarity $raise_path]
  dict set changed_nets [[$iterm getNet] getName] 1
}
set direct_moves [lmap move $moves { if {![lindex $move 1] || ![lindex $move 2]} continue; lindex $move 0 }]
set true_moves [lmap move $moves { if {![lindex $move 1] || [lindex $move 2]} continue; lindex $move 0 }]
set inverted_moves [lmap move $moves { if {[lindex $move 1]} continue; lindex $move 0 }]
if {[llength [lmap move $moves { if {[lindex $move 1] || ![lindex $move 2]} continue; set move }]]} {
  utl::error FLW 967 "ECO: an inverse load of the start command reaches the raise check"
}
utl::report "ECO: [expr {[llength $true_moves] + [llength $direct_moves]}] ring inputs of the start command, [llength $direct_moves] of them on the raise check's path, and [llength $inverted_moves] of its inverse"

# SPARES
# The pair-change logic and the restart flop take sequencer group 02, beside the shadow flops and the start
# register, and sequencer group 01 next to it, so that the start register's input, which ends a tight path from the
# APB crossing, gains only a short branch. Ring group 00 lies beside the ready flop, and the ring groups drive the
# restart's loads.
proc spare {name} {
  if {![string match sequencer_* $name]} {
    set name ring_$name
  }
  set inst [[ord::get_db_block] findInst spare_$name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "ECO: spare spare_$name is missing"
  }
  $inst setDoNotTouch 0
  return $inst
}

proc tie_net {group level} {
  if {![string match sequencer_* $group]} {
    set group ring_$group
  }
  set net [[ord::get_db_block] findNet spare_${group}_${level}_0]
  if {$net eq "NULL"} {
    utl::error FLW 963 "ECO: tie net spare_${group}_${level}_0 is missing"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 968 "ECO: net $name exists already"
  }
  dict set ::changed_nets $name 1
  return $net
}

# Moves a pin to a net, and marks the nets on both sides as changed.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}

# Names in the database keep the DEF's escaped brackets. The shadow flops' own nets are used: their buffered copies
# run to the ring, and a branch from there to the spares made a long trunk that broke the antenna rule at a load.
set enable_nets [lmap bit {0 1} {
  [[$block findInst "u_regs.line_enable\\\[$bit\\\]\$_DFF_PN0_"] findITerm Q] getNet
}]

# PAIRS SEEN ONE CYCLE BACK
# The spare flops keep their reset tied off, as the RTL's flops of the pairs seen have no reset.
set seen_nets {}
foreach bit {0 1} {
  set flop [spare sequencer_02_flop_$bit]
  set seen [new_net eco_enable_seen_$bit]
  attach $flop D [lindex $enable_nets $bit]
  attach $flop Q $seen
  lappend seen_nets $seen
}

# PAIRS CHANGED OR NONE IN FORCE
# Two pairs of bits compare by XOR2 for bit 0 and by a mux between bit 1 and its inverse, then NOR2 gives
# "equal". The pins are named for each use, since the sequencer and ring groups take them in different order.
proc compare_pairs {group xor_a xor_b mux_input mux_select names} {
  lassign $names name_0 name_inverse name_1 name_equal
  set difference_0 [new_net $name_0]
  set gate [spare ${group}_xor]
  attach $gate A [lindex $xor_a 0]
  attach $gate B [lindex $xor_b 0]
  attach $gate X $difference_0
  set inverse [new_net $name_inverse]
  set gate [spare ${group}_inverter]
  attach $gate A [lindex $mux_input 1]
  attach $gate Y $inverse
  set difference_1 [new_net $name_1]
  set gate [spare ${group}_mux]
  attach $gate S [lindex $mux_select 1]
  attach $gate A0 [lindex $mux_input 1]
  attach $gate A1 $inverse
  attach $gate X $difference_1
  set equal [new_net $name_equal]
  set gate [spare ${group}_nor]
  attach $gate A $difference_0
  attach $gate B $difference_1
  attach $gate Y $equal
  return $equal
}

set unchanged [compare_pairs sequencer_02 $enable_nets $seen_nets $enable_nets $seen_nets \
  {eco_enable_changed_0 eco_enable_inverse_1 eco_enable_changed_1 eco_enable_unchanged}]

# held = no pair in force, or a change: ~((enable_0 | enable_1) & unchanged)
set held [new_net eco_ring_held]
set gate [spare sequencer_02_or_and]
attach $gate A1 [lindex $enable_nets 0]
attach $gate A2 [lindex $enable_nets 1]
attach $gate B1 $unchanged
attach $gate Y $held

# RESTART AND ITS INVERSE
# The restart is registered: ring_start <= start_next | held, through a21o with one AND input tied high, where
# start_next is the start register's own input. The flop has no reset, as in the RTL.
set start_next [[$start_register findITerm D] getNet]
set restart_next [new_net eco_ring_start_next]
set gate [spare sequencer_02_and_or]
attach $gate A1 $held
attach $gate A2 [tie_net sequencer_02 high]
attach $gate B1 $start_next
attach $gate X $restart_next
set restart [new_net eco_ring_start]
set flop [spare sequencer_01_flop_0]
attach $flop D $restart_next
attach $flop Q $restart

# Loads on the raise check's path take the flop's output directly, as they took the start register's. Two
# sequencer buffers carry the restart to the ring groups, one to groups 00 and 01, one to group 02.
foreach iterm $direct_moves {
  $iterm disconnect
  $iterm connect $restart
}
set restart_near [new_net eco_ring_start_near]
set gate [spare sequencer_02_buffer]
attach $gate A $restart
attach $gate X $restart_near
set restart_far [new_net eco_ring_start_far]
set gate [spare sequencer_01_buffer]
attach $gate A $restart
attach $gate X $restart_far

# LOAD GROUPS
# Loads are taken in order of x, eight at most for each driver, the cells' fanout limit, and each group gets the
# nearest free driver. Restart drivers repeat the restart (buffers, and muxes with the select tied low).
# Inverse drivers are inverters and NAND2 cells with B tied high.
proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return $x
}

proc chunks {pins size} {
  set sorted [lsort -command {apply {{a b} { expr {[location $a] - [location $b]} }}} $pins]
  set groups {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
  }
  return $groups
}

proc centre {pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# Connects the driver's inputs, gives it a new net and moves the loads onto it.
proc drive_group {driver pins name} {
  lassign $driver cell output inputs
  set inst [spare $cell]
  set net [new_net $name]
  foreach {pin source} $inputs {
    switch $source {
      restart { attach $inst $pin [expr {[string match 02_* $cell] ? $::restart_far : $::restart_near}] }
      held { attach $inst $pin $::held }
      start { attach $inst $pin $::start_net }
      high { attach $inst $pin [tie_net [string range $cell 0 1] high] }
    }
  }
  attach $inst $output $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  utl::report "ECO: spare_ring_$cell drives [llength $pins] loads on $name"
}

proc drive_loads {pins drivers name} {
  set groups [chunks $pins 8]
  if {[llength $groups] > [llength $drivers]} {
    utl::error FLW 964 "ECO: [llength $pins] loads of $name need more than [llength $drivers] drivers"
  }
  set index 0
  foreach group $groups {
    lassign [centre $group] x y
    set best -1
    set best_distance 0
    for {set at 0} {$at < [llength $drivers]} {incr at} {
      lassign [[spare [lindex $drivers $at 0]] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $at
        set best_distance $distance
      }
    }
    drive_group [lindex $drivers $best] $group ${name}_$index
    set drivers [lreplace $drivers $best $best]
    incr index
  }
}

drive_loads $true_moves {
  {00_buffer X {A restart}}
  {01_buffer X {A restart}}
  {02_buffer X {A restart}}
  {01_mux X {A0 restart}}
  {02_mux X {A0 restart}}
} eco_ring_start

drive_loads $inverted_moves {
  {01_inverter Y {A restart}}
  {02_inverter Y {A restart}}
  {01_nand Y {A restart B high}}
  {02_nand Y {A restart B high}}
} eco_ring_start_inverse

# READY WHILE A CHANGE WAITS
# Between steps, wave_in_ready's next value is held low while the written pairs differ from those in force a
# cycle before: ready = ready_next & (equal | step_active), in group 00 beside the ready flop. The pairs come
# from the flops of the pairs seen, since a branch of the shadow flops' own nets to this group slowed the
# shadow, which starts the ready path (run 29).
set written_nets [lmap bit {0 1} {
  [[$block findInst "u_regs.line_enable_config\\\[$bit\\\]\$_DFF_PN0_"] findITerm Q] getNet
}]
set active_net [[[$block findInst {u_sequencer.step_active_q$_DFF_PN0_}] findITerm Q] getNet]

set written_equal [compare_pairs 00 $written_nets $seen_nets $seen_nets $written_nets \
  {eco_written_changed_0 eco_ready_enable_inverse_1 eco_written_changed_1 eco_written_equal}]

# The hold joins the gate that drives the ready flop through its shallowest input, since its deepest one carries
# the ready path: ready_next = ~(A | B | C | D) becomes ~(A | B | (C | hold) | D), with hold = ~(equal | active).
proc cone_depth {net {seen {}}} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_register $driver]} {
    return 0
  }
  set depth 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set depth [expr {max($depth, [cone_depth [$iterm getNet]])}]
    }
  }
  return [expr {$depth + 1}]
}

set ready_flop [$block findInst {u_ring.wave_in_ready$_DFF_PN0_}]
set ready_next [[$ready_flop findITerm D] getNet]
foreach iterm [$ready_next getITerms] {
  if {[$iterm isOutputSignal]} {
    set ready_gate [$iterm getInst]
  }
}
set best ""
foreach iterm [$ready_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set depth [cone_depth [$iterm getNet]]
  if {$best eq "" || $depth < $best_depth} {
    set best $iterm
    set best_depth $depth
  }
}
utl::report "ECO: ready hold joins [pin_name $best], [set best_depth] levels deep"

set ready_hold [new_net eco_ready_hold]
set gate [spare 00_or_and]
attach $gate A1 $written_equal
attach $gate A2 $active_net
attach $gate B1 [tie_net 00 high]
attach $gate Y $ready_hold
set ready_input [new_net eco_ready_input]
set gate [spare 00_and_or]
attach $gate A1 $ready_hold
attach $gate A2 [tie_net 00 high]
attach $gate B1 [$best getNet]
attach $gate X $ready_input
$best disconnect
$best connect $ready_input

# Used spares keep dont_touch, as every spare had.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *flop* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# WIRES OF THE CHANGED NETS
set stream [open $out_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream $name
}
close $stream
utl::report "ECO: [dict size $changed_nets] nets changed"

write_db $out_dir/edited.odb
write_def $out_dir/edited.def
