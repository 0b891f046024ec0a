#!/bin/sh
# Run the control unit testbench under Verilator, once for each lane count given (default 2)
set -e
cd "$(dirname "$0")/../../.."
work=build/control/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
mkdir -p $work
for lanes in ${*:-2}; do
  echo "[run] building with LANES=$lanes"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes --top-module rop_control_tb \
    -Mdir $work/lanes$lanes $files memory/*.sv $cells tb/unit/control/rop_control_tb.sv > $work/lanes$lanes.log 2>&1 \
    || { tail -20 $work/lanes$lanes.log; exit 1; }
  echo "[run] running with LANES=$lanes"
  $work/lanes$lanes/Vrop_control_tb
done
