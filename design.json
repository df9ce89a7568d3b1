{
  "top": "malatya_vpc",
  "files": [
    "rtl/vpc_recip_seed.sv",
    "rtl/vpc_clock_gate.sv",
    "rtl/vpc_reset_mux.sv",
    "rtl/vpc_reset_sync.sv",
    "rtl/vpc_sram_lane.sv",
    "rtl/vpc_sram_bank.sv",
    "rtl/vpc_stall.sv",
    "rtl/vpc_in_link.sv",
    "rtl/vpc_cfg.sv",
    "rtl/vpc_recip.sv",
    "rtl/vpc_norm.sv",
    "rtl/vpc_array.sv",
    "rtl/vpc_lane.sv",
    "rtl/vpc_combine.sv",
    "rtl/vpc_out_link.sv",
    "rtl/vpc_bist_join.sv",
    "rtl/vpc_bist_hub.sv",
    "rtl/vpc_bist.sv",
    "rtl/malatya_vpc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.548, "target_ns": 7.548}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "malatya_vpc_tb",
    "files": ["tb/malatya_vpc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3 +gates=open",
      "+test=config",
      "+test=parity",
      "+test=mask",
      "+test=zerodiag",
      "+test=saturate",
      "+test=reset",
      "+test=midfirst",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpc_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tone_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
