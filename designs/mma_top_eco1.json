{
  "top": "mma_top",
  "files": [
    "build/eco1/src/rtl/mma_pkg.sv",
    "build/eco1/src/rtl/mma_clock_gate.sv",
    "build/eco1/src/rtl/mma_sync.sv",
    "build/eco1/src/rtl/mma_reset_sync.sv",
    "build/eco1/src/rtl/mma_cell.sv",
    "build/eco1/src/rtl/mma_tile_ckpt.sv",
    "build/eco1/src/rtl/mma_ring_tile.sv",
    "build/eco1/src/rtl/mma_tile.sv",
    "build/eco1/src/rtl/mma_reset_distribution.sv",
    "build/eco1/src/rtl/mma_input_stage.sv",
    "build/eco1/src/rtl/mma_replay_buffer.sv",
    "build/eco1/src/rtl/mma_issue_stage.sv",
    "build/eco1/src/rtl/mma_distribution.sv",
    "build/eco1/src/rtl/mma_error_collector.sv",
    "build/eco1/src/rtl/mma_retry_sequencer.sv",
    "build/eco1/src/rtl/mma_drain_control.sv",
    "build/eco1/src/rtl/mma_readout.sv",
    "build/eco1/src/rtl/mma_ring_top.sv",
    "build/eco1/src/rtl/mma_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "mma_tb",
    "files": [
      "build/eco1/src/tb/mma_model_pkg.sv",
      "build/eco1/src/tb/mma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle,clear_tiles",
      "+test=partial",
      "+test=retry,clear_cases",
      "+test=parity,clear_edges",
      "+test=checkpoint",
      "+test=drain,clear_intervals",
      "+test=reset",
      "+test=masks,clear_hold",
      "+test=init,clear_resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/tb/mma_model_pkg.sv",
  "macros": ["mma_tile"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mma_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
