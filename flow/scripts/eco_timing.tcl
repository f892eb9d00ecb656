# Timing ECO on a routed layout, with the extraction that sign-off reads. The result is this variant's
# 6_1_fill.odb, from which the flow's own final report and GDS steps continue.

# SESSION
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# PARASITICS
# Every routed net carries the kit's extraction at its corner. Nets that the repair creates or changes get the
# fitted estimate.
source flow/scripts/extract.tcl
write_corner_spefs $::env(RESULTS_DIR)/eco_before {slow fast}
read_spef -corner slow $::env(RESULTS_DIR)/eco_before_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_before_fast.spef
utl::report "ECO before:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end

# STARTING POINT
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
remove_fillers
source flow/scripts/layers.tcl
source flow/scripts/route_layers.tcl
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
source flow/scripts/supplies.tcl

# CHANGED NETS
# Every net on a cell that is new, resized or moved loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $changed] nets routed again"
global_route -end_incremental

# ROUTE
# With nothing changed the layout is left as routed. On run 17's layout the detailed router stopped with DRT-1010
# (a non-orthogonal wire on a port net) when asked to route again.
if {[dict size $changed] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
  check_antennas
}
source flow/scripts/post_drt.tcl

# AFTER
write_corner_spefs $::env(RESULTS_DIR)/eco_after {slow fast}
read_spef -corner slow $::env(RESULTS_DIR)/eco_after_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_after_fast.spef
utl::report "ECO after:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
