# Context arbitration at the pins of the cluster, at 3 and 6 contexts

PDK_ROOT ?= /opt/pdk
ARBITRATION_DIR ?= $(BUILD)/directed/arbitration
ARBITRATION_JOBS ?= 2
ARBITRATION_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
ARBITRATION_RTL = stpb_pkg.sv $(filter-out stpb_pkg.sv,$(notdir $(sort $(wildcard rtl/*.sv))))
ARBITRATION_TB = tb/models/sky130_fd_sc_hd__sdlclkp_2.v $(ARBITRATION_SRAM) tb/directed/stpb_arbitration_tb.sv
ARBITRATION_CONTEXTS = 3 6

.PHONY: bench-arbitration test-bench-arbitration
DIRECTED_BENCHES += bench-arbitration test-bench-arbitration

# Build one copy of the RTL with the bench, with assertions, to run on one thread: folder, RTL folder, contexts
define arbitration_build
	mkdir -p $(1)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --threads 1 \
	  --top-module stpb_arbitration_tb -GNUM_CONTEXTS=$(3) $(ARBITRATION_TB) $(addprefix $(2)/,$(ARBITRATION_RTL)) \
	  --Mdir $(1) -o stpb_arbitration_tb -j $(ARBITRATION_JOBS) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
endef

$(ARBITRATION_DIR)/contexts%/stpb_arbitration_tb: $(wildcard rtl/*.sv) $(ARBITRATION_TB)
	$(call arbitration_build,$(@D),rtl,$*)

# Pass only on a zero exit and the pass line with no error line, at each count of contexts
bench-arbitration: $(patsubst %,$(ARBITRATION_DIR)/contexts%/stpb_arbitration_tb,$(ARBITRATION_CONTEXTS))
	@set -e; for contexts in $(ARBITRATION_CONTEXTS); do \
	  dir=$(ARBITRATION_DIR)/contexts$$contexts; \
	  echo "bench-arbitration: running $$dir/stpb_arbitration_tb"; \
	  timeout 120 $$dir/stpb_arbitration_tb > $$dir/run.log 2>&1 && status=0 || status=$$?; \
	  grep -v '^- \|Reading \|Writing ' $$dir/run.log; \
	  if [ $$status -eq 0 ] && grep -q '^DIRECTED PASS arbitration$$' $$dir/run.log \
	     && ! grep -q -E 'ERROR|DIRECTED FAIL|%Error|Assertion failed' $$dir/run.log; then \
	    echo "bench-arbitration: PASS at $$contexts contexts"; \
	  else \
	    echo "bench-arbitration: FAIL at $$contexts contexts, exit status $$status"; exit 1; \
	  fi; \
	done

# Each case on a copy of the RTL with the fault planted, at 3 contexts: case, message
ARBITRATION_FAULT = last_served_without_issue
ARBITRATION_FAULT_CASES = \
  "rotation issue 1 after the held command: command 1 of context 1 issued, expected command 1 of context 0" \
  "wrap_past_empty issue 1 after the held command: command 1 of context 1 issued, expected command 1 of context 0" \
  "skip_middle issue 2 after the held command: command 2 of context 2 issued, expected command 1 of context 0"

$(ARBITRATION_DIR)/$(ARBITRATION_FAULT)/stpb_arbitration_tb: tests/faults/$(ARBITRATION_FAULT).patch \
    $(wildcard rtl/*.sv) $(ARBITRATION_TB)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	cd $(@D) && patch -s -p1 < $(CURDIR)/$<
	$(call arbitration_build,$(@D),$(@D)/rtl,3)

test-bench-arbitration: $(ARBITRATION_DIR)/$(ARBITRATION_FAULT)/stpb_arbitration_tb
	@set -e; for case in $(ARBITRATION_FAULT_CASES); do \
	  set -- $$case; run=$$1; shift; log=$(<D)/$$run.log; \
	  if timeout 120 $< +case=$$run > $$log 2>&1 && grep -q '^DIRECTED PASS' $$log; then \
	    echo "test-bench-arbitration: FAIL: $$run passed with $(ARBITRATION_FAULT)"; exit 1; fi; \
	  grep -q "$$*" $$log || { echo "test-bench-arbitration: FAIL: $$run did not report '$$*'"; exit 1; }; \
	  echo "test-bench-arbitration: $$run caught $(ARBITRATION_FAULT): $$(grep -m1 "$$*" $$log | sed 's/^ERROR cycle [0-9]*: //')"; \
	done
