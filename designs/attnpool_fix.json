{
  "top": "attnpool",
  "files": [
    "rtl/attnpool_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/weight_table.sv",
    "rtl/query_queue.sv",
    "rtl/dot_product.sv",
    "rtl/online_softmax.sv",
    "rtl/lag_queue.sv",
    "rtl/value_lanes.sv",
    "rtl/bag_normalizer.sv",
    "rtl/result_buffer.sv",
    "rtl/attnpool_slice.sv",
    "build/attnpool_fix/rtl/ahb_regs.sv",
    "rtl/hist_loader.sv",
    "rtl/history_buffer.sv",
    "rtl/cand_dealer.sv",
    "rtl/sweep_ctrl.sv",
    "rtl/result_output.sv",
    "rtl/result_gather.sv",
    "rtl/attnpool.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.2987, "target_ns": 1.2987},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "attnpool_tb",
    "files": ["tb/attnpool_model_pkg.sv", "tb/attnpool_tb.sv"],
    "inc": ["tests/cases/model"],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=review",
      "+test=numerics",
      "+test=registers",
      "+test=core_reset +done_count_exact",
      "+test=fabric_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3 +done_count_exact",
      "+test=window_power_up,window_fabric_reset,window_both_resets +verilator+rand+reset+2 +verilator+seed+5 +limit_us=400 +done_count_exact",
      "+test=status_before_core_reset,window_core_reset,completion_before_core_reset,nan_before_core_reset +done_count_exact +limit_us=400"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/attnpool_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "attnpool_slice"],
  "platform": "asap7",
  "flow": {
    "config": "flow/attnpool/config.mk",
    "sdc": ["constraints/attnpool_func.sdc"]
  },
  "goal": {"figure": "sweep_cycles_at_16_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
