{
  "top": "homer_ame",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/flop_fifo.sv",
    "rtl/event_counter.sv",
    "rtl/fp_compare.sv",
    "rtl/fp_add.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_recip_seed.sv",
    "rtl/fp_recip.sv",
    "rtl/fp_sqrt_seed.sv",
    "rtl/fp_sqrt.sv",
    "rtl/pole_state_file.sv",
    "rtl/arc_lane.sv",
    "rtl/fault_sequencer.sv",
    "rtl/history_recorder.sv",
    "rtl/playback_streamer.sv",
    "rtl/ring_frame_port.sv",
    "rtl/ring_register_block.sv",
    "rtl/ring_slave.sv",
    "rtl/homer_ame.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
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
    "top": "homer_ame_tb",
    "files": [
      "tb/fp_reference_pkg.sv",
      "tb/homer_ame_bench_pkg.sv",
      "tb/homer_ame_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=breaker",
      "+test=playback",
      "+test=ring",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=2",
      "+test=reset_both +seed=3",
      "+test=step_edges",
      "+test=extinct",
      "+test=inflight",
      "+test=sequencer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/homer_ame_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
