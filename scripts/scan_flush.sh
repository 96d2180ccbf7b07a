#!/usr/bin/env bash
# Scan chain flush in the simulator
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/pnr/5_scan_stitch.v}
chains=${CHAINS:-build/pnr/scan_chains.txt}
out=${SCAN_FLUSH_DIR:-build/scan_flush}
run=${SCAN_FLUSH_RUN:-run}
jobs=${SCAN_FLUSH_JOBS:-4}
build_limit=${SCAN_FLUSH_BUILD_TIMEOUT:-1800}
run_limit=${SCAN_FLUSH_RUN_TIMEOUT:-300}
pdk_root=${PDK_ROOT:-/opt/pdk}
cells=$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tb/scan_flush_tb.sv
chain_count=16

fail() {
  echo "scan-flush: FAIL: $*"
  exit 1
}

# Check the inputs
for file in "$netlist" "$chains" "$bench" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  test -s "$file" || fail "missing input $file"
done
command -v verilator > /dev/null || fail "no verilator on PATH"
mkdir -p "$out" || fail "cannot make $out"
echo "scan-flush: netlist $netlist, chains $chains, folder $out"

# Turn the chain list into plusargs, refusing any line that does not parse.
# The length field must equal the number of flops named after it.
args=$out/$run.args
awk -v count=$chain_count '
  /^#/ || /^[[:space:]]*$/ { next }
  {
    if ($1 !~ /^[0-9]+$/ || $1 >= count || ($2 != "core_clk" && $2 != "cfg_clk") || $3 !~ /^[1-9][0-9]*$/) {
      printf "line %d does not parse: %s\n", NR, substr($0, 1, 80) > "/dev/stderr"; bad = 1; next
    }
    if (seen[$1]++) { printf "chain %s listed twice\n", $1 > "/dev/stderr"; bad = 1 }
    if (NF - 3 != $3) { printf "chain %s gives length %s but names %d flops\n", $1, $3, NF - 3 > "/dev/stderr"; bad = 1 }
    printf "+chain_length%s=%s +chain_clock%s=%s\n", $1, $3, $1, $2
    printf "chain %2s %-8s length %s\n", $1, $2, $3 > "/dev/stderr"
  }
  END {
    for (chain = 0; chain < count; chain++)
      if (!(chain in seen)) { printf "chain %d missing\n", chain > "/dev/stderr"; bad = 1 }
    exit bad
  }' "$chains" > "$args" 2> "$out/$run.chains.log"
status=$?
sed 's/^/scan-flush: /' "$out/$run.chains.log"
test $status -eq 0 || fail "chain list $chains rejected"

# Find every listed flop among the netlist's scan flops
awk '
  FNR == NR { if ($1 !~ /^#/) for (field = 4; field <= NF; field++) listed[$field]++; next }
  $1 ~ /^sky130_fd_sc_hd__s(e)?df/ { name = $2; sub(/^\\/, "", name); scan[name] = 1 }
  END {
    for (name in listed) {
      if (listed[name] > 1) { printf "flop %s listed %d times\n", name, listed[name]; bad++ }
      if (!(name in scan)) { if (missing++ < 5) printf "flop %s is no scan flop of the netlist\n", name; bad++ }
    }
    for (name in scan) { total++; if (!(name in listed)) unlisted++ }
    printf "%d scan flops in the netlist, %d of them on no chain\n", total, unlisted
    exit (bad > 0)
  }' "$chains" "$netlist" > "$out/$run.names.log"
status=$?
sed 's/^/scan-flush: /' "$out/$run.names.log"
test $status -eq 0 || fail "chain list and netlist $netlist disagree"

# Build once for each set of inputs and options. The C++ is compiled without
# optimization, which cut the build from 10 to 4 minutes and costs the shift a few seconds.
model=$out/obj/scan_flush_tb
options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
         -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
         --top-module scan_flush_tb --Mdir "$out/obj" -o scan_flush_tb -j "$jobs"
         -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0)
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" "$bench")
{ verilator --version; echo "${options[@]}"; sha256sum "${sources[@]}"; } > "$out/build.key.new"
if [ -x "$model" ] && cmp -s "$out/build.key.new" "$out/build.key"; then
  rm "$out/build.key.new"
  echo "scan-flush: reusing the build in $out/obj"
else
  rm -rf "$out/obj" "$out/build.key"
  echo "scan-flush: building with $jobs jobs, log $out/build.log (about 4 minutes)"
  start=$SECONDS
  timeout "$build_limit" verilator "${options[@]}" "${sources[@]}" > "$out/build.log" 2>&1 &
  build_job=$!
  trap 'kill $build_job 2> /dev/null' EXIT
  while kill -0 $build_job 2> /dev/null; do
    sleep 5
    elapsed=$((SECONDS - start))
    [ $((elapsed % 60)) -lt 5 ] && echo "scan-flush: building, $elapsed s"
  done
  wait $build_job
  status=$?
  trap - EXIT
  test $status -eq 124 && fail "build timed out after $build_limit s"
  if [ $status -ne 0 ] || [ ! -x "$model" ]; then
    grep -m 10 '%Error' "$out/build.log" | sed 's/^/scan-flush: /'
    fail "build exited $status, see $out/build.log"
  fi
  mv "$out/build.key.new" "$out/build.key"
  echo "scan-flush: built in $((SECONDS - start)) s"
fi

# Shift the pattern through every chain from a random start state
echo "scan-flush: shifting"
start=$SECONDS
log=$out/$run.log
timeout "$run_limit" "$model" +verilator+rand+reset+2 +verilator+seed+1 $(cat "$args") > "$log" 2>&1
status=$?
grep -E '^scan flush:|^chain ' "$log" | sed 's/^scan flush: //; s/^/scan-flush: /'
echo "scan-flush: simulated in $((SECONDS - start)) s, log $log"
test $status -eq 124 && fail "simulation timed out after $run_limit s"

# Pass only on a clean exit, a verdict for every chain and the closing line
passed=$(grep -c '^chain .*: PASS' "$log")
last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ $status -ne 0 ] || [ "$passed" -ne $chain_count ] ||
   [ "$last" != "SCAN FLUSH PASS: $chain_count of $chain_count chains" ] ||
   grep -q -E 'FAIL|%Error|%Fatal' "$log"; then
  grep -E 'SCAN FLUSH FAIL|%Error|%Fatal' "$log" | head -5 | sed 's/^/scan-flush: /'
  fail "$passed of $chain_count chains passed, simulation exit $status"
fi
echo "scan-flush: PASS, $chain_count of $chain_count chains shift through"
