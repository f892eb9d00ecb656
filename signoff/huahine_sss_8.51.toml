include = ["signoff/huahine_sss.limits.toml", "signoff/huahine_sss.power.toml"]
# Release 1.4's layout signed off at release 1.3's 117.5 MHz, for a top that still runs the chip at that rate.
# The design file is design.json with the compute clock at 8.51 ns (make design-8.51, scripts/design_rate.py),
# so that the workload and its power are taken at that rate too.
design = "build/design_8.51.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/huahine_sss/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/huahine_sss/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/huahine_sss/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "8.51" }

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
start = "signoff/start/huahine_sss_1.3.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.4 takes the place of release 1.3 at the top, so its pins, their order and the outline stay those of 1.3's layout"

# RATE
# The top that keeps release 1.3's rate gets at least its timing: every period bound is 8.51 ns.
[[goal]]
figure = "period_ns"
max = 8.51

# POWER
# Release 1.3's goals on the same workload at 117.5 MHz.
[[goal]]
figure = "clock_power_mw"
max = 4.0

[[goal]]
figure = "power_mw"
max = 12.5

[[rebuilt]]
committed = "views/huahine_sss.lef"
built = "build/views/huahine_sss.lef"

[[rebuilt]]
committed = "views/huahine_sss_*.lib"
built = "build/views/huahine_sss_*.lib"

[[fault]]
patch = "tests/faults/long_run_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/request_not_rearmed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/apb_pready_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/apb_pslverr_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/apb_request_changed.patch"
fails = "bench"
