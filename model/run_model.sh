#!/bin/sh
# Model check runner
# usage: run_model.sh MODEL OLD_RULE|- pass|EXPECTED_ERROR (with _ for a space)

set -u
model=$1
old=$2
expect=$(printf '%s' "$3" | tr '_' ' ')
build=${MODEL_BUILD:-build/model}
timeout_s=${MODEL_TIMEOUT:-300}
threads=${MODEL_THREADS:-4}
rumur=${RUMUR:-rumur}
cc=${MODEL_CC:-cc}

name=$(basename "$model" .m)
if [ "$old" != "-" ]; then
  name=${name}_$old
fi
mkdir -p "$build" || exit 1
source_copy=$build/$name.m
log=$build/$name.log

# Check the tools and the source
if ! command -v "$rumur" >/dev/null 2>&1; then
  echo "model: $rumur not found, install the rumur package" >&2
  exit 2
fi
if [ ! -f "$model" ]; then
  echo "model: $model not found" >&2
  exit 2
fi

# Set the old rule
if [ "$old" = "-" ]; then
  cp "$model" "$source_copy" || exit 2
else
  sed "s/^  OLD_$old: 0;/  OLD_$old: 1;/" "$model" > "$source_copy" || exit 2
  if cmp -s "$model" "$source_copy"; then
    echo "model: $model has no switch OLD_$old" >&2
    exit 2
  fi
fi

# An old rule runs on one thread, so that the search is breadth-first and
# stops at the shortest sequence in every run. A liveness error needs the
# whole space, so such a rule keeps the threads of a normal run.
if [ "$old" != "-" ] && ! grep -q "liveness \"$expect\"" "$model"; then
  threads=${MODEL_FAULT_THREADS:-1}
fi

# Generate and compile the verifier
echo "model: $name: generating and compiling"
"$rumur" --threads "$threads" --colour off --max-errors 1 "$source_copy" -o "$build/$name.c" || exit 2
"$cc" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 2

# Run it
echo "model: $name: checking on $threads threads (at most ${timeout_s} s)"
start=$(date +%s)
timeout "$timeout_s" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
error=$(grep -A 2 -e 'error trace for the error' -e 'violated' "$log" | sed -n 's/^[[:space:]]*\([A-Za-z].*\)/\1/p' | grep -v 'error trace for' | head -n 1)
if grep -q 'violated' "$log"; then
  error=$(grep -m 1 'violated' "$log" | sed 's/^[[:space:]]*//')
fi

if [ $status -eq 124 ]; then
  echo "model: $name: FAIL, time-out after ${timeout_s} s ($log)"
  exit 1
fi
if [ -z "$states" ]; then
  echo "model: $name: FAIL, no state count in $log"
  exit 1
fi

if [ "$expect" = "pass" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "model: $name: PASS, $states states in ${seconds} s"
    exit 0
  fi
  echo "model: $name: FAIL, $states states in ${seconds} s: ${error:-verifier status $status}"
  exit 1
fi

if [ $status -ne 0 ] && printf '%s\n' "$error" | grep -q -F -e "$expect"; then
  echo "model: $name: FAILS AS EXPECTED after $states states in ${seconds} s: $error"
  exit 0
fi
if [ $status -eq 0 ]; then
  echo "model: $name: FAIL, the old rule passed ($states states), expected: $expect"
else
  echo "model: $name: FAIL, unexpected error: ${error:-verifier status $status}, expected: $expect"
fi
exit 1
