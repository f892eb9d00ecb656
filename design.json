{
  "top": "huahine_sss",
  "files": [
    "rtl/hss_clock_gate.sv",
    "rtl/hss_sync.sv",
    "rtl/hss_reset_sync.sv",
    "rtl/hss_sram_512x64.sv",
    "rtl/hss_multiplier.sv",
    "rtl/hss_round.sv",
    "rtl/hss_lane.sv",
    "rtl/hss_coef_store.sv",
    "rtl/hss_state_vector.sv",
    "rtl/hss_switch_detect.sv",
    "rtl/hss_ring.sv",
    "rtl/hss_wave_out.sv",
    "rtl/hss_probe.sv",
    "rtl/hss_sequencer.sv",
    "rtl/hss_apb_slave.sv",
    "rtl/hss_apb_cdc.sv",
    "rtl/hss_regs.sv",
    "rtl/huahine_sss.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.69, "target_ns": 7.69},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "huahine_sss_tb",
    "files": ["tb/apb4_port_rules.sv", "tb/huahine_sss_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=numerics",
      "+test=sets",
      "+test=ring",
      "+test=probe",
      "+test=apb",
      "+test=resets",
      "+test=arraytest",
      "+test=raise",
      "+test=enable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hss_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "step_loop_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
