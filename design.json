{
  "top": "wexford_dmd",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sample_fifo.sv",
    "rtl/preamble_terms.sv",
    "rtl/sample_ingest.sv",
    "rtl/prior_receiver.sv",
    "rtl/extrinsic_sender.sv",
    "rtl/estimator_lane.sv",
    "rtl/weight_unit.sv",
    "rtl/channel_estimator.sv",
    "rtl/combiner.sv",
    "rtl/metric_update.sv",
    "rtl/detector.sv",
    "rtl/llr_scaling.sv",
    "rtl/axi_registers.sv",
    "rtl/pass_sequencer.sv",
    "rtl/wexford_dmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "axi_clk",
      "period_ns": 25.64,
      "target_ns": 25.64
    },
    {
      "port": "fe_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wexford_dmd_tb",
    "files": [
      "tb/wexford_dmd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready_toggle",
      "+test=ready_random",
      "+test=rate20_drop",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_axi",
      "+test=config",
      "+test=misplaced_start",
      "+test=weak_channels",
      "+test=fe_reset_last",
      "+test=fe_reset_claim,fe_reset_truncate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wexford_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
