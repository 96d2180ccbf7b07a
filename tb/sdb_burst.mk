# SDB burst and rate bench of one port

PDK_ROOT ?= /opt/pdk
SDB_BURST_DIR ?= $(BUILD)/bench/sdb_burst
SDB_BURST_JOBS ?= 4
SDB_BURST_ARGS ?=
SDB_BURST_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SDB_BURST_FILES = tb/models/sky130_fd_sc_hd__sdlclkp_2.v $(SDB_BURST_SRAM) \
  rtl/stpb_pkg.sv $(filter-out rtl/stpb_pkg.sv,$(sort $(wildcard rtl/*.sv))) tb/unit/stpb_sdb_burst_tb.sv
SDB_BURST_BIN = $(SDB_BURST_DIR)/stpb_sdb_burst_tb

.PHONY: bench-sdb-burst test-bench-sdb-burst

# Build with the RTL's assertions, to run on one thread
$(SDB_BURST_BIN): $(SDB_BURST_FILES)
	mkdir -p $(@D)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --threads 1 \
	  --top-module stpb_sdb_burst_tb $(SDB_BURST_FILES) --Mdir $(@D) -o stpb_sdb_burst_tb -j $(SDB_BURST_JOBS) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# Pass only on a zero exit and UNIT PASS with no error line
bench-sdb-burst: $(SDB_BURST_BIN)
	@echo "bench-sdb-burst: running $<"
	@timeout 120 $< $(SDB_BURST_ARGS) > $(SDB_BURST_DIR)/run.log 2>&1; status=$$?; \
	  grep -v '^- \|Reading \|Writing ' $(SDB_BURST_DIR)/run.log; \
	  if [ $$status -eq 0 ] && grep -q '^UNIT PASS sdb burst$$' $(SDB_BURST_DIR)/run.log \
	     && ! grep -q -E 'ERROR|UNIT FAIL|%Error|Assertion failed' $(SDB_BURST_DIR)/run.log; then \
	    echo "bench-sdb-burst: PASS"; \
	  else \
	    echo "bench-sdb-burst: FAIL, exit status $$status"; exit 1; \
	  fi

# The check, seen to fail on a wrong expectation: plusarg, message
SDB_BURST_CHECK_CASES = \
  "expect_burst=5 burst of 4 SDBs, expected 5" \
  "expect_k3=166 k=3 rate 167 SDBs per 1000 cycles, expected 166"

test-bench-sdb-burst: $(SDB_BURST_BIN)
	@set -e; for case in $(SDB_BURST_CHECK_CASES); do \
	  set -- $$case; run=$$1; shift; log=$(SDB_BURST_DIR)/bad-$$(echo $$run | tr '=' '-').log; \
	  if timeout 120 $< +$$run > $$log 2>&1 && ! grep -q 'UNIT FAIL' $$log; then \
	    echo "test-bench-sdb-burst: FAIL: +$$run passed"; exit 1; fi; \
	  grep -q "$$*" $$log || { echo "test-bench-sdb-burst: FAIL: +$$run did not report '$$*'"; exit 1; }; \
	  echo "test-bench-sdb-burst: +$$run failed as expected: $$(grep -m1 "$$*" $$log | sed 's/^ERROR cycle [0-9]*: //')"; \
	done
