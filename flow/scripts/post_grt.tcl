# REPAIR AFTER HOLD BUFFERS
# Hold repair puts delay cells at the driving end of long nets, the SRAM inputs among them, after the slew and
# capacitance repair has run. SRAM inputs on long wires get a buffer at their pins first. Both repairs then run
# again on the global-route parasitics, and the nets of moved or added cells are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
source flow/scripts/sram_inputs.tcl
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
source flow/scripts/supplies.tcl
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
