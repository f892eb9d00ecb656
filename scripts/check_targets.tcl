source flow/scripts/srams.tcl
set failures {}
proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

# DATABASES
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(RESULTS_DIR)/3_place.odb
set block [[$placed_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
# The frozen netlist's cells with their scan flops, every tie load counted as a tie cell of its own, and the
# SRAMs, over the frozen core, as the plan derives the outline.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
set synth_block [[$synth_db getChip] getBlock]
set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set copies 1
  if {[$master getName] in $tie_cells} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set copies [expr {max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
      }
    }
  }
  set cell_area [expr {$cell_area + $copies * $area}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
utl::report [format "Starting utilization: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.2f %%" \
  $cell_area $macro_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $utilization]
expect {abs($utilization - 53.0) <= 1.0} [format "starting utilization %.2f %%, 53 +- 1 %% expected" $utilization]

# OUTLINE
set frozen [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
expect {$frozen eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} "die differs from the frozen outline $::env(DIE_AREA)"
set aspect [expr {double([$die dx]) / [$die dy]}]
expect {abs($aspect - 1.5) <= 0.0075} [format "outline aspect %.4f, 1.5 expected" $aspect]

# SRAMS
# Coefficient SRAMs against the north (R0) and south (MX) core edges, the ring SRAM in the middle band (R0),
# each at least 40 um from the core's side edges and from every standard cell.
set halo [expr {round(40.0 * $dbu)}]
set srams [find_srams $block]
foreach {role orientation edge} {C0 MX south C1 MX south C2 R0 north C3 R0 north R R0 middle} {
  set sram [dict get $srams $role]
  set box [$sram getBBox]
  expect {[$sram getOrient] eq $orientation} "SRAM $role is [$sram getOrient], $orientation expected"
  expect {$edge ne "north" || [$box yMax] == [$core yMax]} "SRAM $role is off the north core edge"
  expect {$edge ne "south" || [$box yMin] == [$core yMin]} "SRAM $role is off the south core edge"
  expect {[$box xMin] - [$core xMin] >= $halo && [$core xMax] - [$box xMax] >= $halo} "SRAM $role lies inside 40 um of a core side"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach sram [dict values $srams] {
    set box [$sram getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "$intruders cells inside an SRAM halo"

# PINS
# Every signal pin sits on the edge that its prefix names.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side none
  }
  if {[string match apb_* $name] || [string match scan_* $name]} {
    set wanted west
  } elseif {[string match wave_* $name] || [string match probe_* $name]} {
    set wanted east
  } elseif {[string match gate_* $name] || $name in {clk rst_n}} {
    set wanted north
  } else {
    set wanted "no edge"
  }
  expect {$side eq $wanted} "pin $name on the $side edge, $wanted expected"
}

# SCAN
# Every flop is a scan flop. Once the chains are stitched, each runs from scan_in[n] through the SCD and Q pins
# of its flops to scan_out[n] on one clock, chains 0 to 6 on clk and chain 7 on apb_clk.
proc through_buffers {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}
proc next_scan_flop {net} {
  foreach net [through_buffers $net] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}
proc clock_port {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
# SPARE FLOPS
# Spare flops stay off the chains with their scan enable tied low, so they are counted apart.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}
set spare_flops 0
set scan_flops 0
set plain_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && [string match spare_* [$inst getName]]} {
    expect {[tied_low [$inst findITerm SCE]]} "spare flop [$inst getName] does not have its scan enable on a tie-low cell"
    incr spare_flops
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
expect {$scan_flops > 0 && $plain_flops == 0} "$plain_flops flops without scan, $scan_flops with"
if {$stitched == 0} {
  puts "check_targets: scan chains are not stitched yet, so they are not traced"
} else {
  set traced 0
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "clk" : "apb_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set strays 0
    while {$net ne "NULL" && [set flop [next_scan_flop $net]] ne "" && [llength $flops] <= $scan_flops} {
      lappend flops $flop
      if {[clock_port [$flop findITerm CLK]] ne $clock} {
        incr strays
      }
      set net [[$flop findITerm Q] getNet]
    }
    set ends 0
    foreach end [through_buffers $net] {
      if {[lsearch -exact [lmap bterm [$end getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
        set ends 1
      }
    }
    expect {[llength $flops] > 0 && $ends} "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    expect {$strays == 0} "chain $chain: $strays flops not on $clock"

    # A synchronizer's first stage may shift only into its own second stage, the flop that its Q drives.
    foreach flop $flops next [lrange $flops 1 end] {
      if {![string match *first_stage* [$flop getName]]} continue
      set paired 0
      if {$next ne ""} {
        set paired [expr {[[$next findITerm D] getNet] eq [[$flop findITerm Q] getNet]}]
      }
      expect {$paired} "chain $chain shifts synchronizer stage [$flop getName] into something other than its second stage"
    }
    if {$chain < 7} {
      lappend lengths [llength $flops]
    }
    incr traced [llength $flops]
  }
  expect {$traced == $scan_flops} "the chains hold $traced of $scan_flops scan flops"

  # Chains 0 to 6 are balanced, within one synchronizer pair.
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  expect {$spread <= 2} "clk chains of $lengths flops differ by $spread"
  puts "check_targets: chains of $lengths flops on clk and [expr {$traced - [tcl::mathop::+ {*}$lengths]}] on apb_clk"
}

# ROUTING LAYERS
# The flow routes signals from Metal2 to the specification's top layer, and nothing is drawn on TopMetal2.
set limits [open signoff/huahine_sss.limits.toml]
set top_layer ""
regexp -line {^top_layer\s*=\s*"([^"]+)"} [read $limits] -> top_layer
close $limits
expect {$top_layer ne ""} "no top_layer in the limits"
expect {$::env(MAX_ROUTING_LAYER) eq $top_layer} "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), $top_layer expected"
expect {$::env(MIN_ROUTING_LAYER) eq "Metal2"} "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), Metal2 expected"
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer eq "TopMetal2"} {
        incr above
      }
    }
  }
}
expect {$above == 0} "$above supply shapes on TopMetal2"

# RESULT
puts [format "check_targets: utilization %.2f %%, aspect %.4f, %d scan flops, %d spare flops" $utilization $aspect $scan_flops $spare_flops]
foreach failure $failures {
  puts "check_targets: $failure"
}
if {[llength $failures]} {
  utl::error FLW 931 "[llength $failures] floorplan and scan targets missed"
}
