#!/bin/sh
# Ring node and target state unit test

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/ring
build=$root/build/ring/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs=${RUNS:-8}
slow_runs=${SLOW_RUNS:-8}
jobs=${JOBS:-4}
rtl=$root/rtl

# Take the RTL from another folder, or from a patched copy of rtl/
if [ -n "${RTL:-}" ]; then
  rtl=$(cd "$RTL" && pwd)
  build=$root/build/ring/bad
fi
if [ -n "${PATCH:-}" ]; then
  build=$root/build/ring/bad
  rtl=$build/rtl
  echo "ring unit: apply $PATCH to a copy of the RTL in $rtl"
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp "$root"/rtl/*.sv "$rtl"/
  patch -s -p1 -d "$build" < "$PATCH"
fi

common="$rtl/rop_pkg.sv $rtl/rop_sync.sv $rtl/rop_clock_gate.sv"
mkdir -p "$build"

# Lint both units
for top in rop_ring_node rop_target_state; do
  echo "ring unit: lint $top"
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module "$top" \
    "$here/lint.vlt" $common "$rtl/$top.sv" -v "$cells"
done

# Build the testbench with the kit's clock gate model
echo "ring unit: build"
verilator --binary --timing --timescale 1ps/1ps --no-sched-zero-delay -Wno-SPECIFYIGN -j "$jobs" \
  --top-module ring_tb --Mdir "$build/obj" -o ring_tb \
  $common "$rtl/rop_ring_node.sv" "$rtl/rop_target_state.sv" "$here/ring_tb.sv" \
  -v "$cells" > "$build/build.log"

# Run one seed, and count a run that fails or does not pass
failed=0
total=0
run_one() {
  name=$1
  label=$2
  shift 2
  log=$build/$name.log
  total=$((total + 1))
  if "$build/obj/ring_tb" "$@" > "$log" 2>&1 && grep -q "ring_tb: PASS" "$log"; then
    echo "ring unit: $label: pass$(sed -n 's/^ring_tb: \([0-9]* arms waited\) .*/, \1/p' "$log")"
  else
    echo "ring unit: $label: FAIL, see $log"
    grep -m 3 -E "Error|Fatal|FAIL" "$log" | sed 's/^/ring unit:   /' || true
    failed=$((failed + 1))
  fi
}

# Run at the block's clocks with the ring clock phase spread over its period
seed=1
while [ "$seed" -le "$runs" ]; do
  phase=$((seed * 2741 % 4000))
  run_one "run_$seed" "seed $seed, ring phase $phase ps" +seed=$seed +ring_phase=$phase
  seed=$((seed + 1))
done

# Run a core clock of 10 to 20 ns against the 4 ns ring clock, with arms back
# to back, so that each new request waits for the acknowledge to fall
seed=1
while [ "$seed" -le "$slow_runs" ]; do
  period=$((10000 + seed * 2609 % 10000 + 1))
  core_phase=$((seed * 7919 % period))
  phase=$((seed * 1831 % 4000))
  run_one "slow_$seed" "seed $seed, core clock $period ps at phase $core_phase ps, ring phase $phase ps" \
    +seed=$seed +core_period=$period +core_phase=$core_phase +ring_phase=$phase +back_to_back
  seed=$((seed + 1))
done

if [ "$failed" -ne 0 ]; then
  echo "ring unit: FAIL, $failed of $total runs failed"
  exit 1
fi
echo "ring unit: PASS, $total runs"
