#!/usr/bin/env bash
# Sign-off of the routed layout
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
pnr=${PNR_DIR:-$build/pnr}
synth_target=${SYNTH_TARGET:-$build/synth/stpb_cluster.v}
synth_netlist=${SYNTH_NETLIST:-$synth_target}
out=${SIGNOFF_DIR:-$build/signoff}
config=${SIGNOFF_CONFIG:-signoff/stpb_cluster.toml}
only=${SIGNOFF_ONLY:-}
record=${SIGNOFF_RECORD:-0}
release=${SIGNOFF_RELEASE:-0}
netlist=$pnr/10_eco.v
def=$pnr/10_eco.def
keys=()

mkdir -p "$out" || { echo "signoff: FAIL: cannot make $out"; exit 1; }
rm -f "$out"/*.status "$out/signoff.verdict"
echo "signoff: layout $pnr, synthesized netlist $synth_netlist, logs in $out"

# Run one check, with its log in $out/KEY.log and its verdict in $out/KEY.status
check() {
  local key=$1
  shift
  local start=$SECONDS
  keys+=("$key")
  echo "signoff: $key started"
  if "$@" > "$out/$key.log" 2>&1; then
    echo pass > "$out/$key.status"
    echo "signoff: $key passed in $((SECONDS - start)) s"
  else
    echo fail > "$out/$key.status"
    echo "signoff: $key FAILED in $((SECONDS - start)) s, from $out/$key.log:"
    { grep -E -m 10 'FAIL|Error|ERROR|missing' "$out/$key.log" || tail -n 15 "$out/$key.log"; } | sed 's/^/    /'
  fi
}

# Run a check only if the build passed, as a failed stage can leave an older netlist behind
after_build() {
  if [ "$(cat "$out/gds.status" 2>/dev/null)" != pass ]; then
    keys+=("$1")
    echo fail > "$out/$1.status"
    echo "not run: the build to GDS did not pass" > "$out/$1.log"
    echo "signoff: $1 FAILED: not run, the build to GDS did not pass"
    return
  fi
  check "$@"
}

# Every make call that reaches the stage rules gets the build's folders, so
# that no stage sees changed inputs and runs again.
flow=(PNR_DIR="$pnr" NETLIST="$synth_netlist")

# Build the restricted views, the netlist and the layout in turn, since the
# flow's make reads the views' folder once and its first stage does not make
# the netlist. A netlist from another folder is taken as it is.
build_layout() {
  make --no-print-directory lib || return 1
  if [ "$(realpath -m "$synth_netlist")" = "$(realpath -m "$synth_target")" ]; then
    make --no-print-directory synth || return 1
  else
    echo "signoff: taking the netlist $synth_netlist as it is"
    test -s "$synth_netlist" || { echo "signoff: missing netlist $synth_netlist"; return 1; }
  fi
  make --no-print-directory gds "${flow[@]}"
}

# Four-state reset check of the routed netlist with the kit's cell models
reset_x_gates() {
  local folder=$out/reset_x
  local cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  local sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
  mkdir -p "$folder" && rm -f "$folder/files.f" || return 1
  printf '`define FUNCTIONAL\n`define UNIT_DELAY\n' > "$folder/defines.v" || return 1
  make --no-print-directory reset-x RESET_X_DIR="$folder" \
    RESET_X_FILES="$folder/defines.v $cells/primitives.v $cells/sky130_fd_sc_hd.v $netlist $sram tb/stpb_reset_x_tb.sv"
}

# Run the whole sign-off command, which passes only with the verdict SIGNOFF PASS.
# Folders that differ from the configuration's are given as its variables.
signoff_run() {
  local defaults
  defaults=$(python3 -c 'import sys, tomllib; v = tomllib.load(open(sys.argv[1], "rb"))["vars"]; print(v["pnr"], v["synth"])' "$config") \
    || { echo "cannot read the folders in $config"; return 1; }
  local default_pnr=${defaults% *}
  local default_synth=${defaults#* }
  local arguments=(run "$config" --out "$out/full")
  if [ "$(realpath -m "$pnr")" != "$(realpath -m "$default_pnr")" ]; then
    arguments+=(-D "pnr=$pnr")
  fi
  if [ "$(basename "$synth_netlist")" != stpb_cluster.v ]; then
    echo "the configuration reads the synthesized netlist as stpb_cluster.v, not $(basename "$synth_netlist")"
    return 1
  fi
  if [ "$(realpath -m "$(dirname "$synth_netlist")")" != "$(realpath -m "$default_synth")" ]; then
    arguments+=(-D "synth=$(dirname "$synth_netlist")")
  fi
  if [ -n "$only" ]; then
    arguments+=(--only "$only")
  fi
  if [ "${record:-0}" = 1 ] && [ "${release:-0}" = 1 ]; then
    echo "a release run compares its figures with the record, so it cannot write it: give SIGNOFF_RECORD or SIGNOFF_RELEASE"
    return 1
  fi
  if [ "${record:-0}" = 1 ]; then
    arguments+=(--record)
  fi
  if [ "${release:-0}" = 1 ]; then
    arguments+=(--release)
  fi
  echo "signoff ${arguments[*]}"
  signoff "${arguments[@]}"
  local status=$?
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$out/signoff.log" | tail -n 1)
  echo "${verdict:-no verdict}, exit $status"
  verdict=${verdict%%:*}
  echo "${verdict:-no verdict}, exit $status" > "$out/signoff.verdict"
  [ $status -eq 0 ] && [[ $verdict == "SIGNOFF PASS"* ]]
}

check gds build_layout
after_build banned-cells make --no-print-directory check-cells NETLIST="$netlist" DEF="$def"
after_build outline make --no-print-directory check-outline "${flow[@]}" OUTLINE_DEF="$def"
after_build floorplan make --no-print-directory check-floorplan "${flow[@]}" CHECK_STAGE=10_eco
after_build clock-report make --no-print-directory clock-report "${flow[@]}" CLOCK_STAGE=10_eco REPORTS_DIR="$out/clock_report"
after_build scan-flush make --no-print-directory scan-flush NETLIST="$netlist" CHAINS="$pnr/scan_chains.txt" SCAN_FLUSH_DIR="$out/scan_flush"
after_build reset-x reset_x_gates
after_build equivalence make --no-print-directory equivalence NETLIST="$netlist" SCAN=1 ROUTED=1 \
  EQ_DIR="$out/equivalence" EQ_THREADS=4
after_build equivalence-paired make --no-print-directory equivalence-paired NETLIST="$netlist" \
  EQ_SYNTH_NETLIST="$synth_netlist" EQ_DIR="$out/equivalence_paired" EQ_THREADS=4
after_build signoff signoff_run

# One line a check, then the count
echo "signoff: summary"
failed=0
for key in "${keys[@]}"; do
  status=$(cat "$out/$key.status" 2>/dev/null || echo fail)
  detail=$(grep -m 1 '^not run' "$out/$key.log" 2>/dev/null)
  if [ "$key" = signoff ] && [ -z "$detail" ]; then
    detail=$(cat "$out/signoff.verdict" 2>/dev/null)
  fi
  printf '%-20s %s%s\n' "$key:" "$status" "${detail:+  ($detail)}"
  [ "$status" = pass ] || failed=$((failed + 1))
done
echo "signoff: $((${#keys[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
