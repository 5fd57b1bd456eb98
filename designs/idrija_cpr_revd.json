{
  "top": "idrija_cpr",
  "files": [
    "build/revd/rtl/cpr_icg.sv",
    "build/revd/rtl/cpr_sync.sv",
    "build/revd/rtl/cpr_rst_sync.sv",
    "build/revd/rtl/cpr_sram_tile.sv",
    "build/revd/rtl/cpr_sram_rate.sv",
    "build/revd/rtl/cpr_regs.sv",
    "build/revd/rtl/cpr_cfg_rx.sv",
    "build/revd/rtl/cpr_frag_in.sv",
    "build/revd/rtl/cpr_rate.sv",
    "build/revd/rtl/cpr_expand.sv",
    "build/revd/rtl/cpr_xbar.sv",
    "build/revd/rtl/cpr_merge.sv",
    "build/revd/rtl/cpr_bank.sv",
    "build/revd/rtl/cpr_store.sv",
    "build/revd/rtl/idrija_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "gpu_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "gpu_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cpr_tb",
    "files": ["build/revd/tb/cpr_tb.sv"],
    "inc": [],
    "data": ["build/revd/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/revd/cases",
      "+test=rates +cases=build/revd/cases",
      "+test=conflicts +cases=build/revd/cases",
      "+test=overdraw +cases=build/revd/cases",
      "+test=rate_ring +cases=build/revd/cases",
      "+test=backpressure +cases=build/revd/cases",
      "+test=config +cases=build/revd/cases",
      "+test=reset_gpu +cases=build/revd/cases",
      "+test=reset_cfg +cases=build/revd/cases",
      "+test=reset_both +cases=build/revd/cases",
      "+test=reset_transfer +cases=build/revd/cases",
      "+test=first_access +cases=build/revd/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revd/model/cpr_ref.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/stages.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
