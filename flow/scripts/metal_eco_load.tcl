# Release 1.2 ECO, last stage: the spliced DEF becomes the variant's 6_1_fill.odb, from which the flow writes
# its final reports, netlist, DEF and GDS.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO12_WORK)/final.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
