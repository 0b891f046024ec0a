#!/usr/bin/env bash
# Target checks on known good and bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

CASES=tests/cases/check_inputs
SCRATCH=$(mktemp -d)
trap 'rm -rf "$SCRATCH"' EXIT
cases=0
wrong=0

# Run one check and compare its verdict with the expected one
expect() {
  local verdict=$1 name=$2
  shift 2
  local output status last
  cases=$((cases + 1))
  output=$("$@" 2>&1)
  status=$?
  last=$(printf '%s\n' "$output" | grep -E '\b(PASS|FAIL)\b' | tail -1)
  if { [ "$verdict" = PASS ] && [ $status -eq 0 ] && [[ "$last" == *PASS* ]]; } ||
     { [ "$verdict" = FAIL ] && [ $status -ne 0 ] && [[ "$last" == *FAIL* ]]; }; then
    echo "check-tests: ok    $name: $verdict as expected"
    echo "check-tests:       $last"
  else
    wrong=$((wrong + 1))
    echo "check-tests: WRONG $name: expected $verdict, got exit $status"
    printf '%s\n' "$output" | tail -8 | sed 's/^/check-tests:       /'
  fi
}

# Run a check that must fail with a given message
expect_message() {
  local message=$1 name=$2
  shift 2
  local output status line
  cases=$((cases + 1))
  output=$("$@" 2>&1)
  status=$?
  line=$(printf '%s\n' "$output" | grep -F -m1 -- "$message")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "check-tests: ok    $name: FAIL as expected"
    echo "check-tests:       $line"
  else
    wrong=$((wrong + 1))
    echo "check-tests: WRONG $name: expected a failure that says '$message', got exit $status"
    printf '%s\n' "$output" | tail -8 | sed 's/^/check-tests:       /'
  fi
}

# Run the top-level bench on a copy of the RTL with a patch applied
patched_bench() {
  local patch=$1 copy=build/targets/patched_bench
  shift
  rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl "$copy/" || return 2
  patch -s -d "$copy" -p1 < "$patch" || { echo "patch $patch does not apply"; return 2; }
  BENCH_WORK=$copy/run tools/bench.sh --rtl-root "$copy" "$@"
}

# Clock-gating coverage
expect PASS "clock gating, netlist with 9 of 10 flops gated" \
  python3 scripts/check_clock_gating.py $CASES/clock_gating/gated.v
expect PASS "clock gating, the same design as a DEF" \
  python3 scripts/check_clock_gating.py $CASES/clock_gating/gated.def
expect FAIL "clock gating, netlist with 4 of 10 flops gated" \
  python3 scripts/check_clock_gating.py $CASES/clock_gating/ungated.v
expect FAIL "clock gating, netlist cut short" \
  python3 scripts/check_clock_gating.py $CASES/clock_gating/truncated.v
expect FAIL "clock gating, missing file" \
  python3 scripts/check_clock_gating.py $CASES/clock_gating/missing.v

# Vt mix
expect PASS "Vt mix, DEF at 30% SLVT" \
  python3 scripts/check_vt_mix.py $CASES/vt_mix/mixed.def
expect PASS "Vt mix, netlist at 7% SLVT" \
  python3 scripts/check_vt_mix.py $CASES/clock_gating/gated.v
expect FAIL "Vt mix, DEF at 50% SLVT" \
  python3 scripts/check_vt_mix.py $CASES/vt_mix/slvt_heavy.def
expect FAIL "Vt mix, DEF cut short" \
  python3 scripts/check_vt_mix.py $CASES/vt_mix/truncated.def

# Power ratios
POWER=$CASES/power
expect PASS "power ratios, idle 10% and partial 36% of full" \
  python3 scripts/power_ratios.py --idle $POWER/idle.rpt --partial $POWER/partial.rpt --full $POWER/full.rpt
expect FAIL "power ratios, idle 24% of full" \
  python3 scripts/power_ratios.py --idle $POWER/idle_ungated.rpt --partial $POWER/partial.rpt --full $POWER/full.rpt
expect FAIL "power ratios, idle report cut short" \
  python3 scripts/power_ratios.py --idle $POWER/idle_truncated.rpt --partial $POWER/partial.rpt --full $POWER/full.rpt
expect FAIL "power ratios, missing full-load report" \
  python3 scripts/power_ratios.py --idle $POWER/idle.rpt --partial $POWER/partial.rpt --full $POWER/missing.rpt

# Power ratios from sign-off reports
expect PASS "power ratios, sign-off reports at SS, idle 10% and partial 36%" \
  python3 scripts/power_ratios.py --idle $POWER/idle.json --partial $POWER/partial.json --full $POWER/full.json
expect FAIL "power ratios, sign-off reports, idle 23% of full" \
  python3 scripts/power_ratios.py --idle $POWER/idle_ungated.json --partial $POWER/partial.json --full $POWER/full.json
expect FAIL "power ratios, sign-off reports at SS and TT" \
  python3 scripts/power_ratios.py --idle $POWER/idle.json --partial $POWER/partial_tt.json --full $POWER/full.json
expect FAIL "power ratios, failed power check" \
  python3 scripts/power_ratios.py --idle $POWER/idle.json --partial $POWER/partial.json --full $POWER/full_failed.json
expect FAIL "power ratios, groups that miss the total" \
  python3 scripts/power_ratios.py --idle $POWER/idle_unbalanced.json --partial $POWER/partial.json --full $POWER/full.json
expect FAIL "power ratios, sign-off report cut short" \
  python3 scripts/power_ratios.py --idle $POWER/idle_truncated.json --partial $POWER/partial.json --full $POWER/full.json
expect FAIL "power ratios, one run given twice" \
  python3 scripts/power_ratios.py --idle $POWER/idle.json --partial $POWER/idle.json --full $POWER/full.json
expect FAIL "power ratios, a table among sign-off reports" \
  python3 scripts/power_ratios.py --idle $POWER/idle.json --partial $POWER/partial.json --full $POWER/full.rpt

# Power runs whose names carry plusargs
SPEED=$POWER/speed_grade
expect PASS "power ratios, speed grade runs with +period_ns=0.833" \
  python3 scripts/power_ratios.py --idle $SPEED/idle_SS/report.json --partial $SPEED/partial_SS/report.json \
    --full $SPEED/workload_SS/report.json
expect_message "is not a test followed by plusargs" "power ratios, a plusarg without its +" \
  python3 scripts/power_ratios.py --idle $POWER/idle_bare_plusarg.json --partial $SPEED/partial_SS/report.json \
    --full $SPEED/workload_SS/report.json
expect_message "the runs differ in their plusargs" "power ratios, an idle run at another period" \
  python3 scripts/power_ratios.py --idle $POWER/idle_other_period.json --partial $SPEED/partial_SS/report.json \
    --full $SPEED/workload_SS/report.json
expect_message "the runs differ in their plusargs" "power ratios, a plusarg joined to the test" \
  python3 scripts/power_ratios.py --idle $POWER/idle_joined_plusarg.json --partial $SPEED/partial_SS/report.json \
    --full $SPEED/workload_SS/report.json
expect_message "the idle report measures test=workload, not test=idle" "power ratios, the workload's run given as the idle one" \
  python3 scripts/power_ratios.py --idle $POWER/idle_named_workload.json --partial $SPEED/partial_SS/report.json \
    --full $SPEED/workload_SS/report.json

# Power report of the views from six runs
expect PASS "power report, six speed grade runs" \
  python3 scripts/power_report.py --runs $SPEED --out $SCRATCH/power.txt

# Copy the six runs once for each bad idle report, and once without the full-load run at TT
RUNS=$SCRATCH/power_runs
mkdir -p $RUNS
for bad in bare_plusarg other_period joined_plusarg named_workload; do
  cp -r $SPEED $RUNS/$bad && cp $POWER/idle_$bad.json $RUNS/$bad/idle_SS/report.json
done
cp -r $SPEED $RUNS/no_workload_tt && rm $RUNS/no_workload_tt/workload_TT/report.json

expect_message "is not a test followed by plusargs" "power report, a plusarg without its +" \
  python3 scripts/power_report.py --runs $RUNS/bare_plusarg --out $RUNS/bare_plusarg.txt
expect_message "the runs differ in their plusargs" "power report, an idle run at another period" \
  python3 scripts/power_report.py --runs $RUNS/other_period --out $RUNS/other_period.txt
expect_message "measures test=idle+period_ns=0.833 at SS, not test=idle at SS" \
  "power report, a plusarg joined to the test" \
  python3 scripts/power_report.py --runs $RUNS/joined_plusarg --out $RUNS/joined_plusarg.txt
expect_message "measures test=workload +period_ns=0.833 at SS, not test=idle at SS" \
  "power report, the workload's run in the idle folder" \
  python3 scripts/power_report.py --runs $RUNS/named_workload --out $RUNS/named_workload.txt
expect_message "FAIL no report" "power report, missing full-load run at TT" \
  python3 scripts/power_report.py --runs $RUNS/no_workload_tt --out $RUNS/no_workload_tt.txt

# Four-state reset simulation
expect FAIL "four-state, stand-in top with an unreset drain count" \
  tools/four_state.sh $CASES/four_state/rop_unreset_count.sv
expect PASS "four-state, the RTL of design.json" \
  tools/four_state.sh

# Read-to-write bound, at the ports in the bench and at the banks in the monitor
expect PASS "read to write at the ports, workload on the RTL of design.json" \
  tools/bench.sh workload
expect PASS "read-to-write monitor, workload on the RTL of design.json" \
  tools/bench.sh --latency workload
expect_message "so a word is written 15 clocks after its read, limit 14" \
  "read to write at the ports, two more stages behind each lane" \
  patched_bench tests/cases/latency_stall.patch workload
expect_message "blended write 15 clocks after its read, limit 14" \
  "read-to-write monitor, two more stages behind each lane" \
  patched_bench tests/cases/latency_stall.patch --latency workload

# Ring node's wait for the acknowledge to fall
expect FAIL "ring unit, ring node that raises a request before the acknowledge falls" \
  env RUNS=0 PATCH=tests/cases/ring_no_wait.patch tb/unit/ring/run.sh

# Block abstract
VIEWS=$CASES/views
expect PASS "abstract, keep-out opened around an M5 strap" \
  python3 scripts/abstract_keepout.py --abstract $VIEWS/blocked.lef --shapes $VIEWS/strap.txt --out $SCRATCH/opened.lef
expect PASS "abstract check, the abstract just opened" \
  python3 scripts/check_lef.py $SCRATCH/opened.lef
expect FAIL "abstract, M3 blocked over part of the die only" \
  python3 scripts/abstract_keepout.py --abstract $VIEWS/partial_m3.lef --shapes $VIEWS/strap.txt --out $SCRATCH/partial.lef
expect PASS "abstract check, keep-out open but for one M5 strap" \
  python3 scripts/check_lef.py $VIEWS/open.lef
expect FAIL "abstract check, keep-out closed on M3" \
  python3 scripts/check_lef.py $VIEWS/closed_m3.lef
expect FAIL "abstract check, every used layer blocked over the die" \
  python3 scripts/check_lef.py $VIEWS/blocked.lef
expect FAIL "abstract check, fill_valid on the west edge" \
  python3 scripts/check_lef.py $VIEWS/fill_west.lef
expect FAIL "abstract check, abstract cut short" \
  python3 scripts/check_lef.py $VIEWS/truncated.lef

# Timing models at the slow and fast corners
expect PASS "timing models, small slow and fast models" \
  python3 scripts/check_view_corners.py --slow $VIEWS/slow.lib --fast $VIEWS/fast.lib
expect FAIL "timing models, fast model with the slow clock-to-output" \
  python3 scripts/check_view_corners.py --slow $VIEWS/slow.lib --fast $VIEWS/fast_slow_outputs.lib
expect FAIL "timing models, missing fast model" \
  python3 scripts/check_view_corners.py --slow $VIEWS/slow.lib --fast $VIEWS/missing.lib

# Stand-alone constraints
expect PASS "stand-alone constraints, the shift mode" \
  python3 scripts/plain_sdc.py --sdc constraints/rop_shift.sdc --latency $VIEWS/latency.txt --corner SS --out $SCRATCH/shift.sdc
expect FAIL "stand-alone constraints, a mean arrival left over" \
  python3 scripts/plain_sdc.py --sdc $VIEWS/arrival_left.sdc --latency $VIEWS/latency.txt --corner SS --out $SCRATCH/left.sdc

# Scan listing
expect PASS "scan listing, two chains with an inverting link" \
  python3 scripts/scan_listing.py --netlist $VIEWS/scan_good.v --out $SCRATCH/chains.txt
expect FAIL "scan listing, chain 0 cut after its first flop" \
  python3 scripts/scan_listing.py --netlist $VIEWS/scan_open.v --out $SCRATCH/chains.txt
expect FAIL "scan listing, chain 1 on both clocks" \
  python3 scripts/scan_listing.py --netlist $VIEWS/scan_mixed.v --out $SCRATCH/chains.txt

# Views that the repository keeps
expect PASS "abstract check, the committed abstract" \
  python3 scripts/check_lef.py views/rop.lef
expect PASS "timing models, the committed SS and FF models" \
  python3 scripts/check_view_corners.py --slow views/rop_ss.lib --fast views/rop_ff.lib


# Hold buffers and power against release goals
RECOVERY=$CASES/recovery
expect PASS "recovery goals, every figure at its goal" \
  python3 scripts/check_recovery.py --hold-report $RECOVERY/hold_buffers.txt --power-runs $RECOVERY/runs \
    --max total=10 --max "SRAM inputs=4" --max "full load SS mW=0.011" --max "idle leakage SS mW=0.00001"
expect FAIL "recovery goals, one more hold buffer than the goal" \
  python3 scripts/check_recovery.py --hold-report $RECOVERY/hold_buffers.txt --power-runs $RECOVERY/runs --max total=9
expect_message "do not add up" "recovery goals, classes that do not add up to the total" \
  python3 scripts/check_recovery.py --hold-report $RECOVERY/hold_buffers_bad_sum.txt --power-runs $RECOVERY/runs --max total=20

# Pins and arcs of one release's views against another's
expect PASS "view comparison, release 1.1 against release 1.0" \
  python3 scripts/compare_views.py --old views --new views/eco --threshold 5
mkdir -p $SCRATCH/moved_pin && cp views/eco/rop_ss.lib views/eco/rop_ff.lib $SCRATCH/moved_pin/ &&
  sed '0,/RECT  98.208 247.506 98.232 247.59 ;/s//RECT  100.896 247.506 100.92 247.59 ;/' views/eco/rop.lef > $SCRATCH/moved_pin/rop.lef
expect_message "pins changed their shapes" "view comparison, the clock pin moved" \
  python3 scripts/compare_views.py --old views/eco --new $SCRATCH/moved_pin

# Views of release 1.2
expect PASS "abstract check, the committed 1.2 abstract" \
  python3 scripts/check_lef.py views/r12/rop.lef
expect PASS "timing models, the committed 1.2 SS and FF models" \
  python3 scripts/check_view_corners.py --slow views/r12/rop_ss.lib --fast views/r12/rop_ff.lib

# Views of release 1.4, the wide slot
expect PASS "abstract check, the committed wide abstract against the wide outline" \
  python3 scripts/check_lef.py views/wide/rop.lef --outline wide
expect FAIL "abstract check, the tall 1.2 abstract against the wide outline" \
  python3 scripts/check_lef.py views/r12/rop.lef --outline wide
sed '/PIN ring_out_data\[3\]/,/END ring_out_data\[3\]/s/RECT  247.506 24.96 247.59 24.984 ;/RECT  247.506 30.96 247.59 30.984 ;/' \
  views/wide/rop.lef > $SCRATCH/ring_moved.lef
expect_message "ring_in_data[3] not at the height of its ring_out_ pin" "abstract check, a ring output off its input's height" \
  python3 scripts/check_lef.py $SCRATCH/ring_moved.lef --outline wide
expect PASS "timing models, the committed wide SS and FF models" \
  python3 scripts/check_view_corners.py --slow views/wide/rop_ss.lib --fast views/wide/rop_ff.lib
expect PASS "view comparison, release 1.4 against release 1.2 on a new outline" \
  python3 scripts/compare_views.py --old views/r12 --new views/wide --threshold 5 --new-outline
expect_message "pins changed their shapes" "view comparison, release 1.4 against release 1.2 pin for pin" \
  python3 scripts/compare_views.py --old views/r12 --new views/wide --threshold 5
# Views of release 1.6, the deep-queue derivative in the tall slot
expect PASS "abstract check, the committed 1.6 abstract against the tall outline" \
  python3 scripts/check_lef.py views/deep/rop.lef
expect PASS "timing models, the committed 1.6 SS and FF models" \
  python3 scripts/check_view_corners.py --slow views/deep/rop_ss.lib --fast views/deep/rop_ff.lib
expect PASS "view comparison, release 1.6 against release 1.2 on a new outline" \
  python3 scripts/compare_views.py --old views/r12 --new views/deep --threshold 5 --new-outline
expect FAIL "abstract check, the 1.6 abstract against the wide outline" \
  python3 scripts/check_lef.py views/deep/rop.lef --outline wide
expect_message "no new arc on ['scan_en']" "view comparison, an enable that --added-pin names with no new arc" \
  python3 scripts/compare_views.py --old views/r12 --new views/deep --threshold 5 --new-outline --added-pin scan_en

# Views of releases 1.5.2 and 1.6.1, with scan_en's arcs
expect PASS "view comparison, release 1.6.1 against release 1.6 with scan_en's new arcs" \
  python3 scripts/compare_views.py --old views/deep --new views/r161 --threshold 5 --added-pin scan_en
expect_message "the views hold different arcs" "view comparison, release 1.6.1 against release 1.6 without --added-pin" \
  python3 scripts/compare_views.py --old views/deep --new views/r161 --threshold 5
expect PASS "abstract check, the committed 1.5.2 abstract against the wide outline" \
  python3 scripts/check_lef.py views/r152/rop.lef --outline wide
expect PASS "timing models, the committed 1.5.2 SS and FF models" \
  python3 scripts/check_view_corners.py --slow views/r152/rop_ss.lib --fast views/r152/rop_ff.lib
expect PASS "abstract check, the committed 1.6.1 abstract against the tall outline" \
  python3 scripts/check_lef.py views/r161/rop.lef
expect PASS "timing models, the committed 1.6.1 SS and FF models" \
  python3 scripts/check_view_corners.py --slow views/r161/rop_ss.lib --fast views/r161/rop_ff.lib

# Flow slacks against the sign-off's at the same ends
printf 'ends: max a/D 18.19\nends: min b/D 6.71\n' > $SCRATCH/flow_ends.txt
printf 'ends: max a/D 18.74\nends: min b/D 5.88\n' > $SCRATCH/signoff_ends.txt
printf 'ends: max a/D 27.46\nends: min b/D 5.88\n' > $SCRATCH/signoff_far.txt
printf 'ends: max a/D 18.74\nends: min b/D five\n' > $SCRATCH/signoff_unread.txt
printf 'ends: max a/D 18.74\n' > $SCRATCH/signoff_short.txt
expect PASS "end slacks, within 2 ps" \
  python3 scripts/compare_end_slacks.py --flow $SCRATCH/flow_ends.txt --signoff $SCRATCH/signoff_ends.txt --limit 2
expect FAIL "end slacks, one end 9.27 ps apart" \
  python3 scripts/compare_end_slacks.py --flow $SCRATCH/flow_ends.txt --signoff $SCRATCH/signoff_far.txt --limit 2
expect_message "unreadable line" "end slacks, a slack that is not a number" \
  python3 scripts/compare_end_slacks.py --flow $SCRATCH/flow_ends.txt --signoff $SCRATCH/signoff_unread.txt --limit 2
expect_message "not timed by the sign-off" "end slacks, an end that the sign-off's timer left out" \
  python3 scripts/compare_end_slacks.py --flow $SCRATCH/flow_ends.txt --signoff $SCRATCH/signoff_short.txt --limit 2

if [ $wrong -eq 0 ]; then
  echo "check-tests: PASS $cases of $cases cases gave the expected verdict"
else
  echo "check-tests: FAIL $wrong of $cases cases gave the wrong verdict"
  exit 1
fi
