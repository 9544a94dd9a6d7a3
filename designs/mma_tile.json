{
  "top": "mma_tile",
  "files": [
    "rtl/mma_pkg.sv",
    "rtl/mma_clock_gate.sv",
    "rtl/mma_sync.sv",
    "rtl/mma_cell.sv",
    "rtl/mma_tile_ckpt.sv",
    "rtl/mma_ring_tile.sv",
    "rtl/mma_tile.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mma_tb",
    "files": [
      "rtl/mma_reset_sync.sv",
      "rtl/mma_reset_distribution.sv",
      "rtl/mma_input_stage.sv",
      "rtl/mma_replay_buffer.sv",
      "rtl/mma_issue_stage.sv",
      "rtl/mma_distribution.sv",
      "rtl/mma_error_collector.sv",
      "rtl/mma_retry_sequencer.sv",
      "rtl/mma_drain_control.sv",
      "rtl/mma_readout.sv",
      "rtl/mma_ring_top.sv",
      "rtl/mma_top.sv",
      "tb/mma_model_pkg.sv",
      "tb/mma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0_0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=retry",
      "+test=parity",
      "+test=checkpoint",
      "+test=drain",
      "+test=reset",
      "+test=masks",
      "+test=init",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mma_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mma_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
