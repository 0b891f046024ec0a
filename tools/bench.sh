#!/usr/bin/env bash
# Top-level bench in poppy
set -uo pipefail

ROP_HOME=$(cd "$(dirname "$0")/.." && pwd)
RTL_ROOT=$ROP_HOME
BENCH_ROOT=$ROP_HOME
BENCH_LINK=
DESIGN=design.json
TEST=
SEED=1
LATENCY=0
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl-root) RTL_ROOT=$(realpath "$2"); shift 2 ;;
    --bench-root) BENCH_ROOT=$(realpath "$2"); BENCH_LINK=$2; shift 2 ;;
    --design) DESIGN=$2; shift 2 ;;
    --seed) SEED=$2; shift 2 ;;
    --latency) LATENCY=1; shift ;;
    *) TEST=$1; shift ;;
  esac
done

fail() {
  echo "BENCH FAIL: $*"
  exit 1
}

[ -n "$TEST" ] || fail "no test named"
[ -d "$BENCH_ROOT/tests/cases/$TEST" ] || fail "no case $BENCH_ROOT/tests/cases/$TEST"
[ -f "$ROP_HOME/$DESIGN" ] || fail "no design file $DESIGN"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the clock-gate cell model can't be found"

# Collect the design file's RTL under the given root, the memory models and the bench
mapfile -t RTL < <(cd "$ROP_HOME" && python3 -c "import json; [print('$RTL_ROOT/' + f) for f in json.load(open('$DESIGN'))['files']]")
[ ${#RTL[@]} -gt 0 ] || fail "no RTL files"
GATE_MODEL=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH=("$BENCH_ROOT/tb/rop_tb.sv")
TOPS=(--top rop_tb)

# Add the read-to-write monitor as a second top
if [ $LATENCY -eq 1 ]; then
  BENCH+=("$BENCH_ROOT/tb/latency/rop_latency_monitor.sv")
  TOPS+=(--top rop_latency_monitor)
fi

for file in "${RTL[@]}" "$ROP_HOME"/memory/*.sv "$GATE_MODEL" "${BENCH[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# Run from a folder of its own, where the bench finds tests/cases
WORK=$(realpath -m "${BENCH_WORK:-$ROP_HOME/build/targets/bench/$TEST}")
mkdir -p "$WORK"
ln -sfn "$BENCH_ROOT/tests" "$WORK/tests"

# Give a patched bench its copy under the same path from the project root, by which it names its cases
if [ -n "$BENCH_LINK" ] && [ "${BENCH_LINK#/}" = "$BENCH_LINK" ]; then
  mkdir -p "$WORK/$(dirname "$BENCH_LINK")" && ln -sfn "$BENCH_ROOT" "$WORK/$BENCH_LINK"
fi
printf '%s\n' "${RTL[@]}" "$ROP_HOME"/memory/*.sv "$GATE_MODEL" "${BENCH[@]}" > "$WORK/files.f"
echo "bench: test $TEST, seed $SEED, monitor $([ $LATENCY -eq 1 ] && echo on || echo off), RTL of $DESIGN from $RTL_ROOT, bench from $BENCH_ROOT, log in $WORK/sim.log"

cd "$WORK"
start=$SECONDS
poppy sim -f files.f "${TOPS[@]}" --timescale 1ns/1ps --seed "$SEED" --threads 2 --build-threads 2 \
  "+test=$TEST" "+seed=$SEED" +period_ns=0.888 > sim.log 2>&1
status=$?
grep -E "^(\[bench\]|\[latency\]|FIGURE|BENCH (PASS|FAIL))" sim.log
echo "bench: simulator exited with $status after $((SECONDS - start)) s"

# Judge the monitor by its own verdict, since it stops the run on its faults
if [ $LATENCY -eq 1 ]; then
  monitor=$(grep -E '^\[latency\] (PASS|FAIL)' sim.log | tail -1)
  if [ "$monitor" != "[latency] PASS" ]; then
    grep -iE '^%?error' sim.log | head -10
    fail "read-to-write monitor: ${monitor:-no verdict}"
  fi
fi

# Judge the bench by the exit code and its own verdict
verdict=$(grep -E '^BENCH (PASS|FAIL)' sim.log | tail -1)
if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
  [ $LATENCY -eq 1 ] && echo "bench: read-to-write monitor PASS"
  exit 0
fi
grep -iE '^%?error' sim.log | head -10
[ "${verdict#BENCH FAIL}" != "$verdict" ] && exit 1
fail "the simulator exited with $status, verdict '${verdict:-none}'"
