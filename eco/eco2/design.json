{
  "top": "homer_ame",
  "files": [
    "build/homer_ame_eco2/src/rtl/sram_256x64.sv",
    "build/homer_ame_eco2/src/rtl/clock_gate.sv",
    "build/homer_ame_eco2/src/rtl/sync_2ff.sv",
    "build/homer_ame_eco2/src/rtl/reset_sync.sv",
    "build/homer_ame_eco2/src/rtl/flop_fifo.sv",
    "build/homer_ame_eco2/src/rtl/event_counter.sv",
    "build/homer_ame_eco2/src/rtl/fp_compare.sv",
    "build/homer_ame_eco2/src/rtl/fp_add.sv",
    "build/homer_ame_eco2/src/rtl/fp_mul.sv",
    "build/homer_ame_eco2/src/rtl/fp_recip_seed.sv",
    "build/homer_ame_eco2/src/rtl/fp_recip.sv",
    "build/homer_ame_eco2/src/rtl/fp_sqrt_seed.sv",
    "build/homer_ame_eco2/src/rtl/fp_sqrt.sv",
    "build/homer_ame_eco2/src/rtl/pole_state_file.sv",
    "build/homer_ame_eco2/src/rtl/arc_lane.sv",
    "build/homer_ame_eco2/src/rtl/fault_sequencer.sv",
    "build/homer_ame_eco2/src/rtl/history_recorder.sv",
    "build/homer_ame_eco2/src/rtl/playback_streamer.sv",
    "build/homer_ame_eco2/src/rtl/ring_frame_port.sv",
    "build/homer_ame_eco2/src/rtl/ring_register_block.sv",
    "build/homer_ame_eco2/src/rtl/ring_slave.sv",
    "build/homer_ame_eco2/src/rtl/homer_ame.sv"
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
      "build/homer_ame_eco2/src/tb/fp_reference_pkg.sv",
      "build/homer_ame_eco2/src/tb/homer_ame_bench_pkg.sv",
      "build/homer_ame_eco2/src/tb/homer_ame_tb.sv"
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
      "+test=sequencer",
      "+test=playback_empty"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/homer_ame_eco2/src/model/homer_ame_model.py",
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
