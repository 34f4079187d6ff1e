{
  "top": "gme",
  "files": [
    "rtl/gme_pkg.sv",
    "rtl/gme_sync.sv",
    "rtl/gme_reset_sync.sv",
    "rtl/gme_clock_gate.sv",
    "rtl/gme_clock_mux.sv",
    "rtl/gme_sram_1p.sv",
    "rtl/gme_memories.sv",
    "rtl/gme_mbist.sv",
    "rtl/gme_tap.sv",
    "rtl/gme_divider.sv",
    "rtl/gme_ingest.sv",
    "rtl/gme_histogram.sv",
    "rtl/gme_hypothesis.sv",
    "rtl/gme_verify.sv",
    "rtl/gme_refit.sv",
    "rtl/gme_seed.sv",
    "rtl/gme_sequencer.sv",
    "rtl/gme_threshold_receiver.sv",
    "rtl/gme_model_sender.sv",
    "rtl/gme_ahb_slave.sv",
    "rtl/gme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/spec.rst",
  "model": "model/gme_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gme_func.sdc"
    ]
  },
  "bench": {
    "top": "gme_tb",
    "files": [
      "tb/gme_sram_fault_model.sv",
      "tb/gme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 13,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +sram_fault_instance=u_field1_bank2 +sram_fault_address=421 +sram_fault_bit=17",
      "+test=histogram",
      "+test=degenerate",
      "+test=fields",
      "+test=stall",
      "+test=registers",
      "+test=reset_core +seed=1",
      "+test=reset_model",
      "+test=resets +seed=3",
      "+test=reset_tap +then=tap_update"
    ]
  },
  "goal": {
    "figure": "bench_model_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
