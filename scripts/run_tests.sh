#!/usr/bin/env bash
# Test run of stpb_cluster, as CI runs it
#
# The sign-off function checks and the four-state bench run beside the chain
# lib -> synthesis -> global placement -> equivalence -> early sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
logs=$build/tests
mkdir -p "$logs"
rm -f "$logs"/*.status
config=signoff/stpb_cluster.toml
function_checks=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# Run one step: its log goes to $logs/NAME.log and its verdict to $logs/NAME.status
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "test: $name started"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo pass >"$logs/$name.status"
    echo "test: $name passed in $((SECONDS - start)) s"
  else
    echo fail >"$logs/$name.status"
    echo "test: $name FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Give a step only if the steps it needs passed
after() {
  local needs=$1
  shift
  local need
  for need in ${needs//,/ }; do
    if [ "$(cat "$logs/$need.status" 2>/dev/null)" != pass ]; then
      echo fail >"$logs/$1.status"
      echo "test: $1 FAILED: not run, $need did not pass"
      return
    fi
  done
  step "$@"
}


# Sign-off's function checks and the four-state bench, beside the layout chain
step restricted_library make --no-print-directory lib
( step signoff_function signoff run "$config" --only "$function_checks" --out "$build/signoff/function" ) &
function_job=$!
( step bench_four_state make --no-print-directory bench-four-state ) &
four_state_job=$!
( step directed_benches make --no-print-directory -j 3 bench-directed ) &
directed_job=$!

after restricted_library banned_cell_check_cases make --no-print-directory test-check-cells
after restricted_library gate_copy_merge_cases make --no-print-directory test-merge-gate-copies
step reset_four_state make --no-print-directory reset-x
step reset_four_state_bad_input make --no-print-directory test-reset-x
step cfg_reset_structure make --no-print-directory check-cfg-reset
step cfg_reset_structure_bad_input make --no-print-directory test-check-cfg-reset
step sdb_burst make --no-print-directory bench-sdb-burst test-bench-sdb-burst
after restricted_library synthesis make --no-print-directory synth
after synthesis banned_cells_synthesis make --no-print-directory check-cells
after synthesis global_placement make --no-print-directory gplace
# Checks of the placed design, side by side
( after global_placement equivalence make --no-print-directory equivalence NETLIST="$build/pnr/5_scan_stitch.v" SCAN=1 ) &
equivalence_job=$!
( after global_placement signoff_early signoff run "$config" --early "$build/pnr/5_scan_stitch.def" --out "$build/signoff/early" ) &
early_job=$!
( after global_placement scan_flush make --no-print-directory scan-flush ) &
scan_job=$!
after global_placement floorplan_targets make --no-print-directory check-floorplan CHECK_STAGE=5_scan_stitch
after global_placement spares_bad_input make --no-print-directory test-check-spares CHECK_STAGE=5_scan_stitch
after global_placement outline make --no-print-directory check-outline OUTLINE_DEF="$build/pnr/5_scan_stitch.def"
after global_placement outline_bad_input make --no-print-directory test-check-outline OUTLINE_DEF="$build/pnr/5_scan_stitch.def"
after global_placement banned_cells_placed make --no-print-directory check-cells NETLIST="$build/pnr/5_scan_stitch.v" DEF="$build/pnr/5_scan_stitch.def"
wait $equivalence_job
wait $early_job
wait $scan_job
step scan_flush_bad_input make --no-print-directory test-scan-flush

wait $function_job
wait $four_state_job
wait $directed_job

passed=$(grep -l '^pass$' "$logs"/*.status | wc -l)
failed=$(grep -l '^fail$' "$logs"/*.status | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
