{
  "top": "attnpool_slice",
  "files": [
    "rtl/attnpool_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/weight_table.sv",
    "rtl/query_queue.sv",
    "rtl/dot_product.sv",
    "rtl/online_softmax.sv",
    "rtl/lag_queue.sv",
    "rtl/value_lanes.sv",
    "rtl/bag_normalizer.sv",
    "rtl/result_buffer.sv",
    "rtl/attnpool_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.2987, "target_ns": 1.2987}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "attnpool_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/sram_256x128.sv",
      "rtl/ahb_regs.sv",
      "rtl/hist_loader.sv",
      "rtl/history_buffer.sv",
      "rtl/cand_dealer.sv",
      "rtl/sweep_ctrl.sv",
      "rtl/result_gather.sv",
      "rtl/attnpool.sv",
      "tb/attnpool_model_pkg.sv",
      "tb/attnpool_tb.sv"
    ],
    "inc": ["tests/cases/model"],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=review",
      "+test=numerics",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/attnpool_model_pkg.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/attnpool_slice/config.mk",
    "sdc": ["constraints/attnpool_slice_func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
