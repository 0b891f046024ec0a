{
  "top": "rop",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop_blend_factor.sv",
    "rtl/rop_lane_leading_zeros.sv",
    "rtl/rop_fp16_operand.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_gated_register.sv",
    "rtl/rop_lane_align_add.sv",
    "rtl/rop_lane_factor_prepare.sv",
    "rtl/rop_lane_multiply.sv",
    "rtl/rop_lane_trailing_zeros.sv",
    "rtl/rop_lane_normalize.sv",
    "rtl/rop_lane_order.sv",
    "rtl/rop_lane_round.sv",
    "rtl/rop_blend_channel.sv",
    "rtl/rop_lane_factor_decode.sv",
    "rtl/rop_lane_saturate_compare.sv",
    "rtl/rop_lane_float_pack.sv",
    "rtl/rop_lane_unorm_pack.sv",
    "rtl/rop_pack.sv",
    "rtl/rop_lane_unorm_unpack.sv",
    "rtl/rop_unpack.sv",
    "rtl/rop_blend_lane.sv",
    "rtl/rop_cache_bank_ram.sv",
    "rtl/rop_drain_buffer.sv",
    "rtl/rop_header_ram.sv",
    "rtl/rop_lane_feed.sv",
    "rtl/rop_skid_buffer.sv",
    "rtl/rop_fill_queue.sv",
    "rtl/rop_quad_input.sv",
    "rtl/rop_read_crossbar.sv",
    "rtl/rop_sync.sv",
    "rtl/rop_ring_node.sv",
    "rtl/rop_scoreboard.sv",
    "rtl/rop_source_ram.sv",
    "rtl/rop_target_state.sv",
    "rtl/rop_write_crossbar.sv",
    "rtl/rop.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "rop_tb",
    "files": ["tb/rop_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "model": "model/rop_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rop_func.sdc"]},
  "goal": {"figure": "bench_blends_per_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
