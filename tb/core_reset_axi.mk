# AXI handshakes across a core reset, at the pins of the cluster

PDK_ROOT ?= /opt/pdk
CORE_RESET_AXI_DIR ?= $(BUILD)/directed/core_reset_axi
CORE_RESET_AXI_JOBS ?= 2
CORE_RESET_AXI_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
CORE_RESET_AXI_RTL = stpb_pkg.sv $(filter-out stpb_pkg.sv,$(notdir $(sort $(wildcard rtl/*.sv))))
CORE_RESET_AXI_TB = tb/models/sky130_fd_sc_hd__sdlclkp_2.v $(CORE_RESET_AXI_SRAM) tb/directed/stpb_core_reset_axi_tb.sv
CORE_RESET_AXI_CASES = write_at_fall read_at_fall fall_after_edge short_reset_sweep

.PHONY: bench-core-reset-axi test-bench-core-reset-axi
DIRECTED_BENCHES += bench-core-reset-axi test-bench-core-reset-axi

# Build one copy of the RTL with the bench, with assertions, to run on one thread: folder, RTL folder
define core_reset_axi_build
	mkdir -p $(1)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --threads 1 \
	  --top-module stpb_core_reset_axi_tb $(CORE_RESET_AXI_TB) $(addprefix $(2)/,$(CORE_RESET_AXI_RTL)) \
	  --Mdir $(1) -o stpb_core_reset_axi_tb -j $(CORE_RESET_AXI_JOBS) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
endef

$(CORE_RESET_AXI_DIR)/good/stpb_core_reset_axi_tb: $(wildcard rtl/*.sv) $(CORE_RESET_AXI_TB)
	$(call core_reset_axi_build,$(@D),rtl)

# Pass only on a zero exit and the pass line with no error line
bench-core-reset-axi: $(CORE_RESET_AXI_DIR)/good/stpb_core_reset_axi_tb
	@echo "bench-core-reset-axi: running $<"
	@timeout 120 $< > $(CORE_RESET_AXI_DIR)/good/run.log 2>&1; status=$$?; \
	  grep -v '^- \|Reading \|Writing ' $(CORE_RESET_AXI_DIR)/good/run.log; \
	  if [ $$status -eq 0 ] && grep -q '^DIRECTED PASS core reset axi$$' $(CORE_RESET_AXI_DIR)/good/run.log \
	     && ! grep -q -E 'ERROR|DIRECTED FAIL|%Error|Assertion failed' $(CORE_RESET_AXI_DIR)/good/run.log; then \
	    echo "bench-core-reset-axi: PASS"; \
	  else \
	    echo "bench-core-reset-axi: FAIL, exit status $$status"; exit 1; \
	  fi

# Each repaired cause put back on a copy of the RTL: patch, case, message
CORE_RESET_AXI_FAULTS = core_reset_ready_async crossing_core_reset
CORE_RESET_AXI_FAULT_CASES = \
  "core_reset_ready_async write_at_fall write handed over got no bvalid in 200 cfg cycles" \
  "core_reset_ready_async read_at_fall read handed over got no rvalid in 200 cfg cycles" \
  "core_reset_ready_async fall_after_edge AXI ready changed 4.000 ns after a cfg_clk edge, between edges" \
  "crossing_core_reset short_reset_sweep round 16 (1-cycle core reset after an even edge, write shown at F, read at F): ID read handshaken at R+2, rvalid at R+4, core running throughout, gave 00000000, expected 53545042"

$(CORE_RESET_AXI_DIR)/fault_%/stpb_core_reset_axi_tb: tests/faults/%.patch $(wildcard rtl/*.sv) $(CORE_RESET_AXI_TB)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	cd $(@D) && patch -s -p1 < $(CURDIR)/$<
	$(call core_reset_axi_build,$(@D),$(@D)/rtl)

test-bench-core-reset-axi: $(foreach f,$(CORE_RESET_AXI_FAULTS),$(CORE_RESET_AXI_DIR)/fault_$(f)/stpb_core_reset_axi_tb)
	@set -e; for case in $(CORE_RESET_AXI_FAULT_CASES); do \
	  set -- $$case; fault=$$1; run=$$2; shift 2; dir=$(CORE_RESET_AXI_DIR)/fault_$$fault; log=$$dir/$$run.log; \
	  if timeout 120 $$dir/stpb_core_reset_axi_tb +case=$$run > $$log 2>&1 && grep -q '^DIRECTED PASS' $$log; then \
	    echo "test-bench-core-reset-axi: FAIL: $$run passed with $$fault"; exit 1; fi; \
	  grep -q "$$*" $$log || { echo "test-bench-core-reset-axi: FAIL: $$run did not report '$$*' with $$fault"; exit 1; }; \
	  echo "test-bench-core-reset-axi: $$run caught $$fault: $$(grep -m1 "$$*" $$log | sed 's/^ERROR [0-9]*: //')"; \
	done
