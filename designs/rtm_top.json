{
  "top": "rtm_top",
  "files": [
    "rtl/rtm_sync.sv",
    "rtl/rtm_reset_sync.sv",
    "rtl/rtm_clock_gate.sv",
    "rtl/rtm_plane_sram.sv",
    "rtl/rtm_strip_sram.sv",
    "rtl/rtm_skid.sv",
    "rtl/rtm_queue.sv",
    "rtl/rtm_f32_to_fixed.sv",
    "rtl/rtm_fixed_to_f32.sv",
    "rtl/rtm_ring.sv",
    "rtl/rtm_strip_stage.sv",
    "rtl/rtm_restore_port.sv",
    "rtl/tile_delay.sv",
    "rtl/tile_multiply.sv",
    "rtl/tile_round_sat.sv",
    "rtl/tile_shift_round.sv",
    "rtl/tile_preadd.sv",
    "rtl/tile_laplacian.sv",
    "rtl/tile_update.sv",
    "rtl/tile_taper.sv",
    "rtl/tile_image.sv",
    "rtl/rtm_tile.sv",
    "rtl/rtm_sequencer.sv",
    "rtl/rtm_plane_buffers.sv",
    "rtl/rtm_role_link.sv",
    "rtl/rtm_role_select.sv",
    "rtl/rtm_feeder.sv",
    "rtl/rtm_input_stage.sv",
    "rtl/rtm_output_stage.sv",
    "rtl/rtm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "rtm_top_tb",
    "files": [
      "tb/rtm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fwd_rebuild",
      "+test=random +seed=1",
      "+test=random +seed=2 +repeats=2",
      "+test=starve",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_reset_sweep",
      "+test=small",
      "+test=save_stall",
      "+test=queue",
      "+test=converters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "rtm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/rtm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
