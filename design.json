{
  "top": "lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/lsu.sv",
    "rtl/lsu_agen.sv",
    "rtl/lsu_bank_arbiter.sv",
    "rtl/lsu_clock_divider.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_config.sv",
    "rtl/lsu_crossbar.sv",
    "rtl/lsu_data_bank.sv",
    "rtl/lsu_forward.sv",
    "rtl/lsu_funnel.sv",
    "rtl/lsu_load_pipe.sv",
    "rtl/lsu_refill.sv",
    "rtl/lsu_sram_256x64.sv",
    "rtl/lsu_sram_64x256.sv",
    "rtl/lsu_store_pipe.sv",
    "rtl/lsu_store_queue.sv",
    "rtl/lsu_tag_lookup.sv",
    "rtl/lsu_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lsu_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/lsu_tb_pkg.sv",
      "tb/lsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=forward",
      "+test=cross",
      "+test=miss",
      "+test=commit_flush",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=parity",
      "+test=config",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lsu_ref_model.svh",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
