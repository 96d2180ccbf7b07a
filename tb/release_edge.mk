# Close and release at the edges of one port, at 3 and 6 contexts

PDK_ROOT ?= /opt/pdk
RELEASE_EDGE_DIR ?= $(BUILD)/directed/release_edge
RELEASE_EDGE_JOBS ?= 2
RELEASE_EDGE_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
RELEASE_EDGE_RTL = stpb_pkg.sv stpb_clock_gate.sv stpb_sram_512x32.sv stpb_fis_buf.sv stpb_sdb_queue.sv stpb_tagmap.sv \
  stpb_affil.sv stpb_sas_rx.sv stpb_sas_tx.sv stpb_log_answer.sv stpb_sata_rx.sv stpb_sata_tx.sv stpb_write_phase.sv \
  stpb_ncq.sv stpb_port.sv
RELEASE_EDGE_TB = tb/models/sky130_fd_sc_hd__sdlclkp_2.v $(RELEASE_EDGE_SRAM) tb/directed/stpb_release_edge_tb.sv
RELEASE_EDGE_CONTEXTS = 3 6

.PHONY: bench-release-edge test-bench-release-edge
DIRECTED_BENCHES += bench-release-edge test-bench-release-edge

# Build one copy of the RTL with the bench, with assertions, to run on one thread: folder, RTL folder, contexts
define release_edge_build
	mkdir -p $(1)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --threads 1 \
	  --top-module stpb_release_edge_tb -GNUM_CONTEXTS=$(3) $(RELEASE_EDGE_TB) $(addprefix $(2)/,$(RELEASE_EDGE_RTL)) \
	  --Mdir $(1) -o stpb_release_edge_tb -j $(RELEASE_EDGE_JOBS) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
endef

$(RELEASE_EDGE_DIR)/contexts%/stpb_release_edge_tb: $(wildcard rtl/*.sv) $(RELEASE_EDGE_TB)
	$(call release_edge_build,$(@D),rtl,$*)

# Pass only on a zero exit and the pass line with no error line, at each count of contexts
bench-release-edge: $(patsubst %,$(RELEASE_EDGE_DIR)/contexts%/stpb_release_edge_tb,$(RELEASE_EDGE_CONTEXTS))
	@set -e; for contexts in $(RELEASE_EDGE_CONTEXTS); do \
	  dir=$(RELEASE_EDGE_DIR)/contexts$$contexts; \
	  echo "bench-release-edge: running $$dir/stpb_release_edge_tb"; \
	  timeout 120 $$dir/stpb_release_edge_tb > $$dir/run.log 2>&1 && status=0 || status=$$?; \
	  grep -v '^- \|Reading \|Writing ' $$dir/run.log; \
	  if [ $$status -eq 0 ] && grep -q '^DIRECTED PASS release edge$$' $$dir/run.log \
	     && ! grep -q -E 'ERROR|DIRECTED FAIL|%Error|Assertion failed' $$dir/run.log; then \
	    echo "bench-release-edge: PASS at $$contexts contexts"; \
	  else \
	    echo "bench-release-edge: FAIL at $$contexts contexts, exit status $$status"; exit 1; \
	  fi; \
	done

# Each case on the RTL with its old cause put back, at 3 contexts: fault, case, message
RELEASE_EDGE_FAULTS = close_after_decision sdb_piece_left_at_pop
RELEASE_EDGE_FAULT_CASES = \
  "close_after_decision close_other context 1 reads FREE, expected AFFILIATED: accepted at the close's edge" \
  "close_after_decision close_same context 1 reads FREE, expected AFFILIATED: accepted at the close's edge" \
  "sdb_piece_left_at_pop sdb_piece_sent context 0 reads RELEASING, expected FREE: released with its piece sent" \
  "sdb_piece_left_at_pop sdb_piece_dropped context 1 reads RELEASING, expected FREE: released with its piece dropped"

$(RELEASE_EDGE_DIR)/fault_%/stpb_release_edge_tb: tests/faults/%.patch $(wildcard rtl/*.sv) $(RELEASE_EDGE_TB)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	cd $(@D) && patch -s -p1 < $(CURDIR)/$<
	$(call release_edge_build,$(@D),$(@D)/rtl,3)

test-bench-release-edge: $(patsubst %,$(RELEASE_EDGE_DIR)/fault_%/stpb_release_edge_tb,$(RELEASE_EDGE_FAULTS))
	@set -e; for case in $(RELEASE_EDGE_FAULT_CASES); do \
	  set -- $$case; fault=$$1; run=$$2; shift 2; log=$(RELEASE_EDGE_DIR)/fault_$$fault/$$run.log; \
	  if timeout 120 $(RELEASE_EDGE_DIR)/fault_$$fault/stpb_release_edge_tb +case=$$run > $$log 2>&1 \
	     && grep -q '^DIRECTED PASS' $$log; then \
	    echo "test-bench-release-edge: FAIL: $$run passed with $$fault"; exit 1; fi; \
	  grep -q "$$*" $$log || { echo "test-bench-release-edge: FAIL: $$run did not report '$$*' with $$fault"; exit 1; }; \
	  echo "test-bench-release-edge: $$run caught $$fault: $$(grep -m1 "$$*" $$log | sed 's/^ERROR cycle [0-9]*: //')"; \
	done
