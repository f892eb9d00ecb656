# ECO on the routed layout. The routed database is read with the extraction that sign-off reads, and every clock
# pin whose slew at the typical corner comes near sign-off's limit, and every SRAM input whose slew at the slow
# corner is above a share of the SRAM's limit, gets a buffer of its own beside it. The detailed router does not read the
# flow's own wires back in a new session (run 26: DRT-1010 on off-grid pin access at the SRAMs and ports, and
# 277,848 violations on the wires that it did read), so the ECO keeps the placement, takes out fill, decap and
# every signal wire, and writes the result as this variant's 4_cts.odb. The flow's own route stage then routes
# it again with its hooks: global routing with its repairs, decap, detailed routing with antenna repair.

# SESSION
# CORNERS is slow typ fast here, so that the clock pins can be judged at the typical corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set clock_slew_limit $::env(ECO_CLOCK_SLEW_LIMIT)
set sram_slew_share $::env(ECO_SRAM_SLEW_SHARE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
source flow/scripts/extract.tcl
write_corner_spefs $::env(RESULTS_DIR)/eco_before {slow typ fast}
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# PINS TO MEND
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set targets {}
# Clock pins of flops and SRAMs, at the typical corner.
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
  set slew [pin_slew $pin]
  if {$slew > $clock_slew_limit} {
    lappend targets [list clock $pin $slew $clock_slew_limit]
  }
}
# SRAM inputs other than the clock, against the smallest max_transition of the SRAM's slow Liberty. Routing the
# layout again moves these slews by up to 0.25 ns (run 26), so every input above the share of the limit is taken
# off its long wire, and the pins of one SRAM on one net share a buffer at their centre.
set stream [open $::env(ECO_SRAM_SLOW_LIB)]
set limits [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?} [read $stream]]
close $stream
set sram_limit [tcl::mathfunc::min {*}[lmap {match value} $limits {set value}]]
source flow/scripts/srams.tcl
foreach sram [dict values [find_srams $block]] {
  set groups {}
  set worst {}
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $name eq "A_CLK" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$sram getName]/$name"]
    set slew [pin_slew $pin]
    if {$slew > $sram_slew_share * $sram_limit} {
      set net [[$iterm getNet] getName]
      dict lappend groups $net $pin
      if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
        dict set worst $net $slew
      }
    }
  }
  dict for {net pins} $groups {
    lappend targets [list sram $pins [dict get $worst $net] $sram_limit]
  }
}
utl::report [format "ECO: SRAM input limit %.4f ns, clock pin limit %.4f ns" $sram_limit $clock_slew_limit]

# STRIP
# Fill and decap come out, and every signal wire. The flow's route stage places decap again.
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS) || [string match sg13g2_decap_* $master]} {
    dict incr removed $master
    odb::dbInst_destroy $inst
  }
}
utl::report "ECO: removed $removed"
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
utl::report "ECO: wires of $unrouted nets removed"

# BUFFERS
# Each pin gets a sg13g2_buf_4 at the pin, which takes it off the long wire that reached it.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
foreach target $targets {
  lassign $target kind pins slew limit
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
    -buffer_name eco_${kind}_buffer -net_name eco_${kind}_net
  utl::report [format "ECO: %s pin %s%s at %.1f ps (limit %.1f ps) gets a buffer" $kind [get_full_name [lindex $pins 0]] \
    [expr {[llength $pins] > 1 ? " and [expr {[llength $pins] - 1}] more on its net" : ""}] [expr {$slew * 1000}] \
    [expr {$limit * 1000}]]
}
utl::report "ECO: [llength $targets] buffers"

# LEGALIZATION
# Only the new buffers move.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [dict get $before $name]
  } else {
    lassign [$inst getLocation] x y
    utl::report [format "ECO: %s placed at %.2f %.2f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
source flow/scripts/supplies.tcl

# RESULT
write_db $::env(RESULTS_DIR)/4_cts.odb
