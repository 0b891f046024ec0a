#!/bin/sh
# Ring node and target state unit test

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/ring
build=$root/build/ring/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
common="$root/rtl/rop_pkg.sv $root/rtl/rop_sync.sv $root/rtl/rop_clock_gate.sv"
runs=${RUNS:-8}

mkdir -p "$build"

# Lint both units
for top in rop_ring_node rop_target_state; do
  echo "ring unit: lint $top"
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module "$top" \
    "$here/lint.vlt" $common "$root/rtl/$top.sv" -v "$cells"
done

# Build the testbench with the kit's clock gate model
echo "ring unit: build"
verilator --binary --timing --timescale 1ps/1ps --no-sched-zero-delay -Wno-SPECIFYIGN -j 4 \
  --top-module ring_tb --Mdir "$build/obj" -o ring_tb \
  $common "$root/rtl/rop_ring_node.sv" "$root/rtl/rop_target_state.sv" "$here/ring_tb.sv" \
  -v "$cells" > "$build/build.log"

# Run with the ring clock phase spread over its period
failed=0
seed=1
while [ "$seed" -le "$runs" ]; do
  phase=$((seed * 2741 % 4000))
  log=$build/run_$seed.log
  if "$build/obj/ring_tb" +seed=$seed +ring_phase=$phase > "$log" 2>&1 && grep -q "ring_tb: PASS" "$log"; then
    echo "ring unit: seed $seed, ring phase $phase ps: pass"
  else
    echo "ring unit: seed $seed, ring phase $phase ps: FAIL, see $log"
    failed=$((failed + 1))
  fi
  seed=$((seed + 1))
done

if [ "$failed" -ne 0 ]; then
  echo "ring unit: $failed of $runs runs failed"
  exit 1
fi
echo "ring unit: $runs runs passed"
