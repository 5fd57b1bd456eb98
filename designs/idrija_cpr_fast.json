{
  "top": "idrija_cpr",
  "files": [
    "rtl/cpr_icg.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_rst_sync.sv",
    "rtl/cpr_sram_tile.sv",
    "rtl/cpr_sram_rate.sv",
    "rtl/cpr_regs.sv",
    "rtl/cpr_cfg_rx.sv",
    "rtl/cpr_frag_in.sv",
    "rtl/cpr_rate.sv",
    "rtl/cpr_expand.sv",
    "rtl/cpr_xbar.sv",
    "rtl/cpr_merge.sv",
    "rtl/cpr_bank.sv",
    "rtl/cpr_store.sv",
    "rtl/idrija_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "gpu_clk", "period_ns": 0.9, "target_ns": 0.9},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "gpu_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cpr_tb",
    "files": ["tb/cpr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=conflicts",
      "+test=overdraw",
      "+test=rate_ring",
      "+test=backpressure",
      "+test=config",
      "+test=reset_gpu",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_transfer",
      "+test=first_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_ref.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/stages.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
