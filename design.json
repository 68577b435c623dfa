{
  "top": "kellswater_gre",
  "files": [
    "rtl/gre_pkg.sv",
    "rtl/gre_sync.sv",
    "rtl/gre_reset_sync.sv",
    "rtl/gre_clock_gate.sv",
    "rtl/gre_sram_256x128.sv",
    "rtl/gre_sram_256x64.sv",
    "rtl/gre_regfile_64x64.sv",
    "rtl/gre_stream_in.sv",
    "rtl/gre_channel_store.sv",
    "rtl/gre_gram_store.sv",
    "rtl/gre_gram_build.sv",
    "rtl/gre_request.sv",
    "rtl/gre_gather.sv",
    "rtl/gre_reciprocal.sv",
    "rtl/gre_lane.sv",
    "rtl/gre_work_banks.sv",
    "rtl/gre_series.sv",
    "rtl/gre_rate.sv",
    "rtl/gre_response.sv",
    "rtl/gre_apb_regs.sv",
    "rtl/gre_param_sync.sv",
    "rtl/kellswater_gre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.017, "target_ns": 1.017},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "kellswater_gre_tb",
    "files": ["tb/kellswater_gre_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_order",
      "+test=reload",
      "+test=stream_errors",
      "+test=degenerate",
      "+test=order",
      "+test=backpressure",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gre_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "group_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["MAMMOET D3.2, Distributed and centralized baseband processing algorithms, architectures, and platforms"]}
}
