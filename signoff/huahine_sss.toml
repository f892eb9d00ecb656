include = ["signoff/huahine_sss.limits.toml", "signoff/huahine_sss.power.toml"]
design = "design.json"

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

# SPEED GRADE
# Release 1.4 sells a step of 300 ns: 39 cycles of the 130 MHz compute clock.
[[goal]]
figure = "period_ns"
max = 7.69

[[goal]]
figure = "step_time_ns"
value = "bench_step_cycles * period_ns"
max = 300

# POWER
# Release 1.3 cut the clock network to 3.05 mW of 11.10 mW on the workload at 117.5 MHz (run 38). At 130 MHz the
# same switching gives 11.10 * 130 / 117.5 = 12.3 mW. The grade keeps the clock network within release 1.3's
# bound and the total within 13.5 mW, so that it gives back none of 1.3's clock recovery.
[[goal]]
figure = "clock_power_mw"
max = 4.0

[[goal]]
figure = "power_mw"
max = 13.5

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
