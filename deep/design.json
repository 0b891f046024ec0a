{
  "top": "rop",
  "files": [
    "build/deep/src/rtl/rop_pkg.sv",
    "build/deep/src/rtl/rop_blend_factor.sv",
    "build/deep/src/rtl/rop_lane_leading_zeros.sv",
    "build/deep/src/rtl/rop_fp16_operand.sv",
    "build/deep/src/rtl/rop_clock_gate.sv",
    "build/deep/src/rtl/rop_gated_register.sv",
    "build/deep/src/rtl/rop_lane_align_add.sv",
    "build/deep/src/rtl/rop_lane_factor_prepare.sv",
    "build/deep/src/rtl/rop_lane_multiply.sv",
    "build/deep/src/rtl/rop_lane_trailing_zeros.sv",
    "build/deep/src/rtl/rop_lane_normalize.sv",
    "build/deep/src/rtl/rop_lane_order.sv",
    "build/deep/src/rtl/rop_lane_round.sv",
    "build/deep/src/rtl/rop_blend_channel.sv",
    "build/deep/src/rtl/rop_lane_factor_decode.sv",
    "build/deep/src/rtl/rop_lane_saturate_compare.sv",
    "build/deep/src/rtl/rop_lane_float_pack.sv",
    "build/deep/src/rtl/rop_lane_unorm_pack.sv",
    "build/deep/src/rtl/rop_pack.sv",
    "build/deep/src/rtl/rop_lane_unorm_unpack.sv",
    "build/deep/src/rtl/rop_unpack.sv",
    "build/deep/src/rtl/rop_lane_clamp.sv",
    "build/deep/src/rtl/rop_blend_lane.sv",
    "build/deep/src/rtl/rop_cache_bank_ram.sv",
    "build/deep/src/rtl/rop_drain_buffer.sv",
    "build/deep/src/rtl/rop_header_ram.sv",
    "build/deep/src/rtl/rop_lane_feed.sv",
    "build/deep/src/rtl/rop_skid_buffer.sv",
    "build/deep/src/rtl/rop_fill_queue.sv",
    "build/deep/src/rtl/rop_quad_input.sv",
    "build/deep/src/rtl/rop_read_crossbar.sv",
    "build/deep/src/rtl/rop_sync.sv",
    "build/deep/src/rtl/rop_ring_node.sv",
    "build/deep/src/rtl/rop_scoreboard.sv",
    "build/deep/src/rtl/rop_source_ram.sv",
    "build/deep/src/rtl/rop_target_state.sv",
    "build/deep/src/rtl/rop_write_crossbar.sv",
    "build/deep/src/rtl/rop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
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
    "top": "rop_tb",
    "files": [
      "build/deep/src/tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/deep/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_bank",
      "+test=idle",
      "+test=partial",
      "+test=resets +seed=5",
      "+test=backpressure +seed=6",
      "+test=fills",
      "+test=draws",
      "+test=specials",
      "+test=random1 +seed=101",
      "+test=random2 +seed=202",
      "+test=random3 +seed=303"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/deep/src/model/rop_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_deep.mk",
    "sdc": [
      "constraints/rop_deep_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blends_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}