#!/usr/bin/env bash
# Power runs side by side
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=1
CPUS=
OUT=build/power
CONFIG=signoff/rop.toml
while [ $# -gt 0 ]; do
  case "$1" in
    --jobs) JOBS=$2; shift 2 ;;
    --cpus) CPUS=$2; shift 2 ;;
    --out) OUT=$2; shift 2 ;;
    --config) CONFIG=$2; shift 2 ;;
    *) echo "usage: $0 --cpus LIST [--jobs N] [--out DIR] [--config FILE]"; exit 2 ;;
  esac
done
RUNS="idle_SS partial_SS workload_SS idle_TT partial_TT workload_TT"

# Check the inputs
[ -n "$CPUS" ] || { echo "power: FAIL no --cpus list"; exit 2; }
cores=$(taskset -c "$CPUS" nproc) || { echo "power: FAIL can't use the cores $CPUS"; exit 2; }
command -v signoff > /dev/null || { echo "power: FAIL no signoff command"; exit 2; }
[ -f "$CONFIG" ] || { echo "power: FAIL no configuration $CONFIG"; exit 2; }
mkdir -p "$OUT" || exit 2
threads=$(( cores / JOBS > 0 ? cores / JOBS : 1 ))
echo "power: $CONFIG, $JOBS runs at a time on the $cores cores $CPUS, $threads threads each"

# Run one load at one corner, and keep its wall time and exit code
run() {
  local name=$1 start status
  start=$(date +%s)
  rm -f "$OUT/$name.status"
  taskset -c "$CPUS" signoff run "$CONFIG" --only power -j "$threads" \
    -D power_load="${name%_*}" -D power_corner="${name#*_}" --out "$OUT/$name" > "$OUT/$name.log" 2>&1
  status=$?
  echo "$status" > "$OUT/$name.status"
  if [ $status -eq 0 ]; then
    echo "power: $name passed in $(( $(date +%s) - start )) s"
  else
    echo "power: $name FAILED (exit $status) in $(( $(date +%s) - start )) s, log $OUT/$name.log"
  fi
}

# Start each run when a place is free
start=$(date +%s)
for name in $RUNS; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  echo "power: starting $name"
  run "$name" &
done
wait

# Collect the verdicts
failed=0
for name in $RUNS; do
  if [ "$(cat "$OUT/$name.status" 2>/dev/null)" != 0 ]; then
    failed=$((failed + 1))
    tail -5 "$OUT/$name.log" 2>/dev/null | sed "s/^/power: $name: /"
  fi
done
echo "power: six runs in $(( $(date +%s) - start )) s"
if [ $failed -gt 0 ]; then
  echo "power: FAIL $failed of 6 runs"
  exit 1
fi
