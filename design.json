{
  "top": "safflower_its",
  "files": [
    "rtl/its_sync.v",
    "rtl/its_clock_gate.v",
    "rtl/its_sram_dt.v",
    "rtl/its_sram_tc.v",
    "rtl/its_sram_rf128.v",
    "rtl/its_sram_rf32.v",
    "rtl/its_reset.v",
    "rtl/its_csr.v",
    "rtl/its_ingress.v",
    "rtl/its_collection.v",
    "rtl/its_dtc.v",
    "rtl/its_tc.v",
    "rtl/its_prefix_adder.v",
    "rtl/its_lookup.v",
    "rtl/its_tracker.v",
    "rtl/its_miss_buffer.v",
    "rtl/its_walker.v",
    "rtl/its_bank_update.v",
    "rtl/its_bank_scan.v",
    "rtl/its_pending_bank.v",
    "rtl/its_scanner.v",
    "rtl/safflower_its.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_safflower_its",
    "files": [
      "model/its_model.sv",
      "tb/its_fault_pkg.sv",
      "tb/its_bench_pkg.sv",
      "tb/its_msg_source.sv",
      "tb/its_axi_memory.sv",
      "tb/its_delivery_sink.sv",
      "tb/its_csr_requester.sv",
      "tb/tb_safflower_its.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=misses,miss_rate",
      "+test=invalidate,inv_event_read_error,inv_event_range",
      "+test=ordering",
      "+test=credits",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=csr",
      "+test=caches",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/its_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
