#!/usr/bin/env bash
# Scan flush of a netlist in poppy
set -uo pipefail

ROP_HOME=$(cd "$(dirname "$0")/.." && pwd)
NETLIST=$ROP_HOME/build/flow/orfs/results/asap7/rop/base/6_final.v
LISTING=
WORK=$ROP_HOME/build/scan/run
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) NETLIST=$2; shift 2 ;;
    --listing) LISTING=$2; shift 2 ;;
    --work) WORK=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--listing FILE] [--work DIR]"; exit 2 ;;
  esac
done
LISTING=${LISTING:-$(dirname "$NETLIST")/scan_chains.txt}
NETLIST=$(realpath -m "$NETLIST")
LISTING=$(realpath -m "$LISTING")
WORK=$(realpath -m "$WORK")
START=$(date +%s)

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# Check the inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the cell models can't be found"
MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
BENCH=$ROP_HOME/tb/scan/rop_scan_tb.sv
for file in "$NETLIST" "$LISTING" "$BENCH" "$ROP_HOME"/memory/*.sv "$MODELS"/asap7sc7p5t_*_RVT_TT_*.v; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$WORK" || fail "can't make $WORK"
echo "scan: netlist $NETLIST"
echo "scan: listing $LISTING"

# Work out each chain's length and inversion
python3 "$ROP_HOME/scripts/scan_chains.py" --netlist "$NETLIST" --listing "$LISTING" \
  --plusargs "$WORK/chains.args" || fail "the chains could not be read"

# Make LVT and SLVT models from the RVT ones, without the shared primitives
# The kit has Verilog for the RVT cells alone, and the other flavors have the same functions.
for flavor in L SL; do
  for model in "$MODELS"/asap7sc7p5t_*_RVT_TT_*.v; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$model" |
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g"
  done > "$WORK/cells_$flavor.v" || fail "can't write the $flavor cell models"
done

# List the sources
{
  echo "$NETLIST"
  ls "$ROP_HOME"/memory/*.sv
  ls "$MODELS"/asap7sc7p5t_*_RVT_TT_*.v
  echo "$WORK/cells_L.v"
  echo "$WORK/cells_SL.v"
  echo "$BENCH"
} > "$WORK/files.f"

# Compile and run
echo "scan: simulating, log in $WORK/sim.log"
cd "$WORK" || fail "can't enter $WORK"
mapfile -t PLUSARGS < chains.args
poppy sim -f files.f -nospecify --top rop_scan_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
  "${PLUSARGS[@]}" > sim.log 2>&1
status=$?
grep -E '^\[scan\]|^(PASS|FAIL) chain' sim.log

# Judge by the exit code and the bench's own verdict
verdict=$(grep -E '^SCAN (PASS|FAIL)' sim.log | tail -1)
echo "scan: $(( $(date +%s) - START )) s"
if [ $status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
  grep -iE 'error' sim.log | grep -v '^\[scan\]' | head -20
  [ -n "$verdict" ] || fail "the simulator exited with $status and no verdict"
  echo "SCAN FAIL"
  exit 1
fi
echo "$verdict"
