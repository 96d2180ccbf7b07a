#!/bin/sh
# Unit testbenches

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/${UNIT_BUILD:-rtl_unit}"
sram="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
benches="${*:-stpb_fis_buf_tb stpb_d2h_path_tb stpb_h2d_path_tb stpb_port_phase_tb stpb_tagmap_tb stpb_ncq_tb stpb_regs_tb
          stpb_sdb_burst_tb}"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
test -f "$sram" || { echo "FAIL: SRAM model not found: $sram"; exit 1; }
mkdir -p "$build"

rtl="rtl/stpb_pkg.sv rtl/stpb_clock_gate.sv rtl/stpb_sram_512x32.sv rtl/stpb_fis_buf.sv
     rtl/stpb_sdb_queue.sv rtl/stpb_tagmap.sv rtl/stpb_affil.sv rtl/stpb_sas_rx.sv
     rtl/stpb_sas_tx.sv rtl/stpb_log_answer.sv rtl/stpb_sata_rx.sv rtl/stpb_sata_tx.sv"

status=0
cd "$root"
for bench in $benches; do
  # the port bench runs the whole port with a serializer stand-in
  extra=""
  case "$bench" in
    stpb_port_phase_tb) extra="rtl/stpb_write_phase.sv rtl/stpb_port.sv tb/unit/stpb_ncq_stand_in.sv" ;;
    stpb_ncq_tb) extra="rtl/stpb_ncq.sv" ;;
    stpb_sdb_burst_tb) extra="rtl/stpb_write_phase.sv rtl/stpb_ncq.sv rtl/stpb_port.sv" ;;
    stpb_regs_tb) extra="rtl/stpb_reset_sync.sv rtl/stpb_regs.sv rtl/stpb_counters.sv" ;;
  esac

  # build one bench, one thread
  echo "unit: building $bench"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --threads 1 -j 4 \
       --timescale 1ns/1ps --Mdir "$build/$bench" --top-module "$bench" \
       tb/models/sky130_fd_sc_hd__sdlclkp_2.v "$sram" $rtl $extra "tb/unit/$bench.sv" \
       > "$build/$bench.build.log" 2>&1; then
    echo "FAIL: $bench did not build, see $build/$bench.build.log"
    status=1
    continue
  fi

  # run it and keep the SRAM model's access lines out of the summary
  echo "unit: running $bench"
  "$build/$bench/V$bench" > "$build/$bench.log" 2>&1 || true
  grep -v "Reading \|Writing " "$build/$bench.log" | grep -v "^- " || true
  if grep -q "^UNIT PASS\|^BENCH PASS" "$build/$bench.log" && ! grep -q "UNIT FAIL\|BENCH FAIL\|Assertion failed\|%Error" "$build/$bench.log"; then
    echo "unit: $bench passed"
  else
    echo "FAIL: $bench"
    status=1
  fi
done
exit $status
