#!/bin/bash
# Bench runs and their verdicts

set -u
log_dir=$1
period=$2
runs=$3
shift 3

if [ $# -eq 0 ]; then
  echo "run_bench: no simulator command" >&2
  exit 2
fi
mkdir -p "$log_dir"

passed=0
failed=0
for run in $runs; do
  # Turn a run name such as test=random,seed=2 into +test=random +seed=2
  plusargs=$(echo "+$run" | sed 's/,/ +/g')
  log="$log_dir/$(echo "$run" | tr '=,' '-_').log"
  start=$(date +%s.%N)
  timeout 300 "$@" $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Pass only on a last line of BENCH PASS with no failure anywhere
  last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ] &&
     ! grep -q -E 'BENCH FAIL|%Error|ERROR:|Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %s  %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$log"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
