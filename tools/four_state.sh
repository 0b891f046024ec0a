#!/usr/bin/env bash
# Four-state reset simulation in poppy
set -uo pipefail

ROP_HOME=$(cd "$(dirname "$0")/.." && pwd)
SEED=1
RTL=()
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) SEED=$2; shift 2 ;;
    *) RTL+=("$(realpath "$1")"); shift ;;
  esac
done

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# Collect the sources, by default design.json's RTL
if [ ${#RTL[@]} -eq 0 ]; then
  mapfile -t RTL < <(cd "$ROP_HOME" && python3 -c "import json; [print('$ROP_HOME/' + f) for f in json.load(open('design.json'))['files']]")
fi
[ ${#RTL[@]} -gt 0 ] || fail "no RTL files"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the clock-gate cell model can't be found"
GATE_MODEL=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH=$ROP_HOME/tb/four_state/rop_four_state_tb.sv
for file in "${RTL[@]}" "$ROP_HOME"/memory/*.sv "$GATE_MODEL" "$BENCH"; do
  [ -f "$file" ] || fail "missing source $file"
done

WORK=$ROP_HOME/build/targets/four_state
mkdir -p "$WORK"
printf '%s\n' "${RTL[@]}" "$ROP_HOME"/memory/*.sv "$GATE_MODEL" "$BENCH" > "$WORK/files.f"
echo "four-state: ${#RTL[@]} RTL files, seed $SEED, log in $WORK/sim.log"

# Compile and run
cd "$WORK"
poppy sim -f files.f --top rop_four_state_tb --timescale 1ns/1ps --seed "$SEED" > sim.log 2>&1
status=$?
grep -E '^\[four-state\]' sim.log

# Judge by the exit code and the bench's own verdict
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' sim.log | tail -1)
if [ $status -ne 0 ] || [ "${verdict#FOUR-STATE PASS}" = "$verdict" ]; then
  grep -iE 'error' sim.log | head -20
  if [ -n "$verdict" ]; then
    echo "$verdict"
    exit 1
  fi
  fail "the simulator exited with $status and no verdict"
fi
echo "$verdict"
