{
  "top": "mma_tile",
  "files": [
    "build/b0/src/rtl/mma_pkg.sv",
    "build/b0/src/rtl/mma_clock_gate.sv",
    "build/b0/src/rtl/mma_sync.sv",
    "build/b0/src/rtl/mma_cell.sv",
    "build/b0/src/rtl/mma_tile_ckpt.sv",
    "build/b0/src/rtl/mma_ring_tile.sv",
    "build/b0/src/rtl/mma_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
      "build/b0/src/rtl/mma_reset_sync.sv",
      "build/b0/src/rtl/mma_reset_distribution.sv",
      "build/b0/src/rtl/mma_input_stage.sv",
      "build/b0/src/rtl/mma_replay_buffer.sv",
      "build/b0/src/rtl/mma_issue_stage.sv",
      "build/b0/src/rtl/mma_distribution.sv",
      "build/b0/src/rtl/mma_error_collector.sv",
      "build/b0/src/rtl/mma_retry_sequencer.sv",
      "build/b0/src/rtl/mma_drain_control.sv",
      "build/b0/src/rtl/mma_readout.sv",
      "build/b0/src/rtl/mma_ring_top.sv",
      "build/b0/src/rtl/mma_top.sv",
      "build/b0/src/tb/mma_model_pkg.sv",
      "build/b0/src/tb/mma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0_0",
    "plusargs": [
      "+test=workload +period_ns=0.8333",
      "+test=idle,clear_tiles +period_ns=0.8333",
      "+test=partial +period_ns=0.8333",
      "+test=retry,clear_cases +period_ns=0.8333",
      "+test=parity,clear_edges,parity_pending +period_ns=0.8333",
      "+test=checkpoint,checkpoint_tag +period_ns=0.8333",
      "+test=drain,clear_intervals +period_ns=0.8333",
      "+test=reset,reset_levels +period_ns=0.8333",
      "+test=masks,clear_hold,residue_count +period_ns=0.8333",
      "+test=init,clear_resets,parity_arm_init +period_ns=0.8333",
      "+test=random +seed=1 +period_ns=0.8333",
      "+test=random +seed=2 +period_ns=0.8333"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/b0/src/tb/mma_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/g1200/mma_tile_func.sdc"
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
