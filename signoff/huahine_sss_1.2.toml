include = ["signoff/huahine_sss.limits.toml", "signoff/huahine_sss.power.toml"]
design = "build/eco-1.2/source/design.json"

[vars]
variant = "eco-1.2"

[files]
synth = "build/flow/results/ihp-sg13g2/huahine_sss/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/huahine_sss/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/huahine_sss/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, where the RTL ties scan_out low and leaves scan_in open"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the slave starts an access on apb_psel and completes it only in an access cycle, protection is ignored and the registers are word aligned, as the interface note specifies"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.request", "u_apb_cdc.acknowledge", "u_apb_cdc.compute_running"]
reason = "request and acknowledge of the four-phase handshake and the compute domain's out-of-reset flag, each through hss_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.access_address", "u_apb_cdc.access_data", "u_apb_cdc.access_strobe", "u_apb_cdc.access_write"]
reason = "request hold registers, loaded before the request rises and stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.response_error", "u_apb_cdc.response_data"]
reason = "response hold registers, loaded before the acknowledge rises and stable while the synchronized acknowledge is high"

[frozen]
start = "build/flow/results/ihp-sg13g2/huahine_sss/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.2 is a metal-only ECO on release 1.1's routed layout, which the top already integrates, so every cell, fill and decap cell stays where 1.1 placed it and only wires change"

# FROZEN FIGURES
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO routes 60 nets, of which sign-off counted 59 as rerouted in run 30 (which one it leaves out was not
# traced). The patch changes 56: 24 new ones, the 9 nets of the start command's buffer tree whose ring loads move,
# the start register's output and input, the pairs in force and as written (4), the step-active flag, the ready
# flop's input and 15 tie nets of the ring and sequencer spares whose inputs leave or join them. The other 4 had
# wires over spare outputs that the patch connects, and the router named them in its violations
# (flow/scripts/metal_eco_route.tcl).
[[goal]]
figure = "nets_rerouted"
max = 60

[[rebuilt]]
committed = "views/1.2/huahine_sss.lef"
built = "build/views-1.2/huahine_sss.lef"

[[rebuilt]]
committed = "views/1.2/huahine_sss_*.lib"
built = "build/views-1.2/huahine_sss_*.lib"
