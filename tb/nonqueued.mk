# Non-queued command bench of one port: PIO and DMA data phases, IDENTIFY DEVICE, drive data after a recovery

PDK_ROOT ?= /opt/pdk
NONQUEUED_DIR ?= $(BUILD)/bench/nonqueued
NONQUEUED_JOBS ?= 2
NONQUEUED_CONTEXTS ?= 3 6
NONQUEUED_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
NONQUEUED_RTL = rtl/stpb_pkg.sv $(filter-out rtl/stpb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NONQUEUED_TB = tb/models/sky130_fd_sc_hd__sdlclkp_2.v $(NONQUEUED_SRAM) tb/directed/stpb_nonqueued_tb.sv
NONQUEUED_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --threads 1 -j $(NONQUEUED_JOBS) --top-module stpb_nonqueued_tb

DIRECTED_BENCHES += bench-nonqueued test-bench-nonqueued
.PHONY: bench-nonqueued test-bench-nonqueued

# One build for each context count
$(NONQUEUED_DIR)/contexts%/stpb_nonqueued_tb: $(NONQUEUED_RTL) $(NONQUEUED_TB)
	mkdir -p $(@D)
	$(NONQUEUED_VERILATOR) -GNUM_CONTEXTS=$* $(NONQUEUED_RTL) $(NONQUEUED_TB) --Mdir $(@D) -o stpb_nonqueued_tb \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# Pass only on a zero exit and the pass line with no error line
bench-nonqueued: $(foreach n,$(NONQUEUED_CONTEXTS),$(NONQUEUED_DIR)/contexts$(n)/stpb_nonqueued_tb)
	@set -e; for n in $(NONQUEUED_CONTEXTS); do \
	  log=$(NONQUEUED_DIR)/contexts$$n/run.log; \
	  echo "bench-nonqueued: running $$n contexts"; \
	  timeout 120 $(NONQUEUED_DIR)/contexts$$n/stpb_nonqueued_tb > $$log 2>&1; status=$$?; \
	  grep -v '^- \|Reading \|Writing ' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^DIRECTED PASS nonqueued$$' $$log \
	     || grep -q -E 'ERROR|DIRECTED FAIL|%Error|Assertion failed' $$log; then \
	    echo "bench-nonqueued: FAIL at $$n contexts, exit status $$status"; exit 1; fi; \
	done; \
	echo "bench-nonqueued: PASS"

# Each repaired cause put back on a copy of the RTL: patch, case, message
NONQUEUED_FAULTS = identify_after_command pio_first_block_ends nonqueued_write_no_phase data_without_transfer
NONQUEUED_FAULT_CASES = \
  "identify_after_command identify_later_read read Data FIS dword 38 is c0a7b777, expected c0beb777" \
  "pio_first_block_ends pio_read_blocks command issued between the blocks" \
  "nonqueued_write_no_phase dma_write_nonqueued write Data FIS did not reach sata_tx" \
  "nonqueued_write_no_phase pio_write_nonqueued write block did not reach sata_tx" \
  "data_without_transfer data_after_recovery Data FIS with no transfer open: frame 00000046 sent to context 1"

$(NONQUEUED_DIR)/fault_%/stpb_nonqueued_tb: tests/faults/%.patch $(NONQUEUED_RTL) $(NONQUEUED_TB)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	cd $(@D) && patch -s -p1 < $(CURDIR)/$<
	$(NONQUEUED_VERILATOR) $(addprefix $(@D)/,$(NONQUEUED_RTL)) $(NONQUEUED_TB) --Mdir $(@D) -o stpb_nonqueued_tb \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

test-bench-nonqueued: $(foreach f,$(NONQUEUED_FAULTS),$(NONQUEUED_DIR)/fault_$(f)/stpb_nonqueued_tb)
	@set -e; for case in $(NONQUEUED_FAULT_CASES); do \
	  set -- $$case; fault=$$1; name=$$2; shift 2; log=$(NONQUEUED_DIR)/fault_$$fault/$$name.log; \
	  if timeout 120 $(NONQUEUED_DIR)/fault_$$fault/stpb_nonqueued_tb +case=$$name > $$log 2>&1 \
	     && ! grep -q 'DIRECTED FAIL' $$log; then \
	    echo "test-bench-nonqueued: FAIL: $$name passed with $$fault"; exit 1; fi; \
	  grep -q "$$name: $$*" $$log || { echo "test-bench-nonqueued: FAIL: $$name did not report '$$*' with $$fault"; exit 1; }; \
	  echo "test-bench-nonqueued: $$name caught $$fault: $$(grep -m1 "$$name: $$*" $$log | sed 's/^ERROR cycle [0-9]*: //')"; \
	done
