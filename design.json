{
  "top": "tdec",
  "files": [
    "rtl/bank_xbar.sv",
    "rtl/cfg_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/demap_lane.sv",
    "rtl/demap_packer.sv",
    "rtl/demapper.sv",
    "rtl/ingest.sv",
    "rtl/ingest_queue.sv",
    "rtl/interleaver.sv",
    "rtl/output_unit.sv",
    "rtl/reest_decision.sv",
    "rtl/reest_log_code.sv",
    "rtl/reest_stream.sv",
    "rtl/reest_symbol.sv",
    "rtl/reest_update.sv",
    "rtl/reestimator.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sequencer.sv",
    "rtl/siso_acs.sv",
    "rtl/siso_backward.sv",
    "rtl/siso_boundary.sv",
    "rtl/siso_branch.sv",
    "rtl/siso_core.sv",
    "rtl/siso_forward.sv",
    "rtl/siso_input_stack.sv",
    "rtl/siso_normalize.sv",
    "rtl/siso_soft_output.sv",
    "rtl/sram_carrier.sv",
    "rtl/sram_ext.sv",
    "rtl/sram_llr.sv",
    "rtl/sram_metric.sv",
    "rtl/sync_2ff.sv",
    "rtl/tdec.sv",
    "rtl/xbar_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_tb",
    "files": [
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=maps",
      "+test=impulse",
      "+test=gaps +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=3",
      "+test=both_resets +seed=4",
      "+test=transfer_resets",
      "+test=cuts",
      "+test=fill_iters",
      "+test=ring",
      "+test=gaps +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tdec_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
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