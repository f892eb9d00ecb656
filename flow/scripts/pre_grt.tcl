source flow/scripts/sram_diodes.tcl
source flow/scripts/route_layers.tcl
