#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL in eqcheck
set -uo pipefail

ROP_HOME=$(cd "$(dirname "$0")/.." && pwd)
LANES=${LANES:-2}
THREADS=${THREADS:-4}
BUDGET=${EQUIV_BUDGET:-300}
start=$(date +%s)

fail() {
  echo "EQUIV FAIL: $*"
  exit 1
}

# Pick the database or netlist
SOURCE=${1:-$ROP_HOME/build/flow/orfs/results/asap7/rop/base/3_3_place_gp.odb}
[ -f "$SOURCE" ] || fail "no database or netlist at $SOURCE"
SOURCE=$(realpath "$SOURCE")
case "$SOURCE" in
  *.odb | *.v) ;;
  *) fail "$SOURCE is neither an .odb database nor a .v netlist" ;;
esac
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 libraries can't be found"

# Collect the RTL of design.json, or of the design file that EQUIV_DESIGN names
DESIGN=${EQUIV_DESIGN:-design.json}
[ -f "$ROP_HOME/$DESIGN" ] || fail "no design file $DESIGN"
mapfile -t RTL < <(cd "$ROP_HOME" && python3 -c "import json; [print('$ROP_HOME/' + f) for f in json.load(open('$DESIGN'))['files']]")
[ ${#RTL[@]} -gt 0 ] || fail "$DESIGN lists no RTL files"

# Collect the SS libraries, SRAM views last
LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
LIBS=()
for vt in LVT RVT SLVT; do
  LIBS+=("$LIB_DIR/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$LIB_DIR/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$LIB_DIR/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$LIB_DIR/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
MACROS=${EQUIV_MACROS:-fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
for macro in $MACROS; do
  LIBS+=("$LIB_DIR/$macro.lib")
done
for file in "${RTL[@]}" "${LIBS[@]}"; do
  [ -f "$file" ] || fail "missing input $file"
done

# Work in the resolved folder, because eqcheck refuses paths through a link
mkdir -p "$ROP_HOME/build/equiv"
WORK=$(realpath "$ROP_HOME/build/equiv")
case "$SOURCE" in
  "$WORK"/in/* | "$WORK"/out/* | "$WORK"/synth/*) fail "$SOURCE lies in a folder that each run clears" ;;
esac
rm -rf "$WORK/in" "$WORK/out" "$WORK/synth"
mkdir -p "$WORK/in" "$WORK/out" "$WORK/synth"
echo "equiv: $SOURCE against the RTL of rop in $DESIGN (LANES=$LANES), work in $WORK"

# Synthesize again with the inner stages kept as hints
# The stages option is added to the synthesize call of the synthesis script, which otherwise runs unchanged.
echo "equiv: synthesis with stages"
(
  cd "$WORK/synth" &&
    ROP_HOME=$ROP_HOME SYNTH_DIR=$WORK/synth RTL_FILES="${RTL[*]}" LANES=$LANES THREADS=$THREADS SYNTH_MACROS="$MACROS" \
      gatesyn -e 'rename synthesize plain_synthesize' \
      "proc synthesize {args} {plain_synthesize -stages $WORK/in/stages {*}\$args}" \
      "source $ROP_HOME/tools/synth.tcl"
) > "$WORK/synth/synth.log" 2>&1 || fail "synthesis failed, see $WORK/synth/synth.log"
grep -F '[FLOW-040]' "$WORK/synth/synth.log"
[ -f "$WORK/in/stages/ladder.txt" ] || fail "synthesis wrote no stages"

# Compare with the netlist that the flow placed
FLOW_SYNTH=${EQUIV_FLOW_SYNTH:-$ROP_HOME/build/flow/orfs/results/asap7/rop/base/1_2_yosys.v}
if [ -f "$FLOW_SYNTH" ] && cmp -s "$FLOW_SYNTH" "$WORK/synth/rop.v"; then
  echo "equiv: synthesis matches the flow's netlist"
else
  echo "equiv: synthesis differs from the flow's netlist, so the hints may guide less"
fi

# Write the reference without the scan outputs
echo "equiv: reference"
REF_LIBS=()
for lib in "${LIBS[@]}"; do
  REF_LIBS+=(--lib "$lib")
done
gatesyn ref --top rop -G "LANES=$LANES" "${REF_LIBS[@]}" --remove-port scan_out \
  --findings "$WORK/in/ref.findings" -o "$WORK/in/ref.v" "${RTL[@]}" > "$WORK/in/ref.log" 2>&1 ||
  fail "reference refused, see $WORK/in/ref.log"
awk '$1 !~ /^(wire|memory|module|file)$/ {print "  " $0}' "$WORK/in/ref.findings"

# Write the netlist of a database without physical-only cells
NETLIST=$SOURCE
if [ "${SOURCE##*.}" = odb ]; then
  echo "equiv: netlist from the database"
  NETLIST=$WORK/rop_netlist.v
  cat > "$WORK/write_netlist.tcl" <<EOF
read_db $SOURCE
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $NETLIST
EOF
  laypnr -exit "$WORK/write_netlist.tcl" > "$WORK/write_netlist.log" 2>&1 ||
    fail "netlist not written, see $WORK/write_netlist.log"
fi

# Take the scan outputs off a copy of the netlist
# They become inner wires, because the last cell of each chain still drives them.
python3 - "$NETLIST" "$WORK/in/net.v" <<'EOF' || fail "scan_out not found in the netlist's rop module"
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r'\bmodule\s+rop\s*\(([^;]*)\)\s*;', text)
if not header:
    sys.exit(1)
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit(1)
ports.remove('scan_out')
text = text[:header.start(1)] + ',\n    '.join(ports) + text[header.end(1):]
text, count = re.subn(r'^(\s*)output\b([^;]*?)\bscan_out\s*;', r'\1wire\2scan_out;', text, count=1, flags=re.M)
if count != 1:
    sys.exit(1)
open(sys.argv[2], 'w').write(text)
EOF
cells=$(awk '$1 ~ /_ASAP7_75t_|^fake/' "$WORK/in/net.v" | wc -l)
echo "equiv: netlist of $cells cells"

# Write the job, with inputs one folder below the working folder
LIB_LIST=$(printf "'%s', " "${LIBS[@]}")
cat > "$WORK/in/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rop'
verilog_design2_top: 'rop'
liberty_files: [${LIB_LIST%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $BUDGET
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
EOF

# Run the check, showing its progress
# The outer time limit only catches a hang past the tool's own budget.
echo "equiv: checking, wall budget $BUDGET s, $THREADS threads"
cd "$WORK"
timeout $((BUDGET + 120)) eqcheck --config in/job.yaml 2>&1 | tee out/eqcheck.txt | grep --line-buffered 'at work'
status=${PIPESTATUS[0]}
grep -E 'Verdict:' out/eqcheck.txt | tail -1 | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'

# Pass on exit 0 alone
seconds=$(($(date +%s) - start))
case $status in
  0)
    echo "EQUIV PASS in $seconds s"
    exit 0
    ;;
  1) reason="not equivalent" ;;
  2) reason="no answer" ;;
  3) reason="netlist refused" ;;
  4) reason="job, library or reference refused" ;;
  124) reason="stopped after $((BUDGET + 120)) s" ;;
  *) reason="eqcheck could not run" ;;
esac
grep -E 'Found difference|diagnosis:' out/eqcheck.txt | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /'
fail "$reason (exit $status) in $seconds s, see $WORK/out"
