#!/bin/sh
# Blend lane unit bench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${LANE_WORK:-$root/build/lane/bench}
random=${LANE_RANDOM:-200000}
seed=${LANE_SEED:-1}
mkdir -p "$work"

# Reuse a vector file when LANE_VECTORS names one
vectors=${LANE_VECTORS:-$work/vectors.txt}
if [ -z "$LANE_VECTORS" ]; then
  echo "lane bench: writing vectors (seed $seed, $random random pixels)"
  python3 "$root/tb/unit/lane/lane_vectors.py" --output "$vectors" --random "$random" --seed "$seed"
fi

echo "lane bench: building"
verilator --binary --timing -j 4 -Wno-fatal --top-module rop_blend_lane_tb -Mdir "$work/obj" \
  "$root/rtl/rop_pkg.sv" \
  "$root/tb/unit/lane/ICGx4_ASAP7_75t_R.sv" \
  "$root/rtl/rop_clock_gate.sv" \
  "$root/rtl/rop_gated_register.sv" \
  "$root/rtl/rop_lane_leading_zeros.sv" \
  "$root/rtl/rop_lane_trailing_zeros.sv" \
  "$root/rtl/rop_lane_unorm_unpack.sv" \
  "$root/rtl/rop_unpack.sv" \
  "$root/rtl/rop_lane_factor_decode.sv" \
  "$root/rtl/rop_lane_saturate_compare.sv" \
  "$root/rtl/rop_lane_factor_prepare.sv" \
  "$root/rtl/rop_fp16_operand.sv" \
  "$root/rtl/rop_blend_factor.sv" \
  "$root/rtl/rop_lane_multiply.sv" \
  "$root/rtl/rop_lane_order.sv" \
  "$root/rtl/rop_lane_align_add.sv" \
  "$root/rtl/rop_lane_normalize.sv" \
  "$root/rtl/rop_lane_round.sv" \
  "$root/rtl/rop_blend_channel.sv" \
  "$root/rtl/rop_lane_unorm_pack.sv" \
  "$root/rtl/rop_lane_float_pack.sv" \
  "$root/rtl/rop_pack.sv" \
  "$root/rtl/rop_blend_lane.sv" \
  "$root/tb/unit/lane/rop_blend_lane_tb.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

echo "lane bench: running"
"$work/obj/Vrop_blend_lane_tb" +vectors="$vectors"
