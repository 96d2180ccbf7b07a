# Drive reset at the pins of the cluster, at 3 contexts

PDK_ROOT ?= /opt/pdk
DRIVE_RESET_DIR ?= $(BUILD)/directed/drive_reset
DRIVE_RESET_JOBS ?= 2
DRIVE_RESET_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
DRIVE_RESET_RTL = stpb_pkg.sv $(filter-out stpb_pkg.sv,$(notdir $(sort $(wildcard rtl/*.sv))))
DRIVE_RESET_TB = tb/models/sky130_fd_sc_hd__sdlclkp_2.v $(DRIVE_RESET_SRAM) tb/directed/stpb_drive_reset_tb.sv

.PHONY: bench-drive-reset test-bench-drive-reset
DIRECTED_BENCHES += bench-drive-reset test-bench-drive-reset

# Build one copy of the RTL with the bench, with assertions, to run on one thread: folder, RTL folder
define drive_reset_build
	mkdir -p $(1)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --threads 1 \
	  --top-module stpb_drive_reset_tb -GNUM_CONTEXTS=3 $(DRIVE_RESET_TB) $(addprefix $(2)/,$(DRIVE_RESET_RTL)) \
	  --Mdir $(1) -o stpb_drive_reset_tb -j $(DRIVE_RESET_JOBS) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
endef

$(DRIVE_RESET_DIR)/good/stpb_drive_reset_tb: $(wildcard rtl/*.sv) $(DRIVE_RESET_TB)
	$(call drive_reset_build,$(@D),rtl)

# Pass only on a zero exit and the pass line with no error line
bench-drive-reset: $(DRIVE_RESET_DIR)/good/stpb_drive_reset_tb
	@log=$(<D)/run.log; \
	echo "bench-drive-reset: running $<"; \
	timeout 120 $< > $$log 2>&1; status=$$?; \
	grep -v '^- \|Reading \|Writing ' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^DIRECTED PASS drive reset$$' $$log \
	   || grep -q -E 'ERROR|DIRECTED FAIL|%Error|Assertion failed' $$log; then \
	  echo "bench-drive-reset: FAIL, exit status $$status"; exit 1; fi; \
	echo "bench-drive-reset: PASS"

# Each repaired cause put back on a copy of the RTL, and a mutant that the
# top-level bench misses, which the design's own assertion stops: fault, case, message
DRIVE_RESET_FAULTS = abort_before_frames phase_after_drive_reset reject_due_inverted
DRIVE_RESET_FAULT_CASES = \
  "abort_before_frames held_frame abort answer sent to A before the PIO Setup" \
  "abort_before_frames arriving_frame abort answer sent to A before the PIO Setup" \
  "abort_before_frames pio_setup_phase abort answer sent to A before the PIO Setup" \
  "abort_before_frames dma_activate_phase abort answer sent to A before the DMA Activate" \
  "phase_after_drive_reset arriving_frame WRITE SECTORS after the reset not issued" \
  "phase_after_drive_reset pio_setup_phase A's Data FIS after the reset reached sata0_tx" \
  "phase_after_drive_reset dma_setup_phase WRITE FPDMA QUEUED after the reset not issued" \
  "reject_due_inverted held_frame Assertion failed in stpb_drive_reset_tb.dut.u_port0.u_sas_tx.abort_ahead_present"

$(DRIVE_RESET_DIR)/fault_%/stpb_drive_reset_tb: tests/faults/%.patch $(wildcard rtl/*.sv) $(DRIVE_RESET_TB)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	cd $(@D) && patch -s -p1 < $(CURDIR)/$<
	$(call drive_reset_build,$(@D),$(@D)/rtl)

test-bench-drive-reset: $(foreach f,$(DRIVE_RESET_FAULTS),$(DRIVE_RESET_DIR)/fault_$(f)/stpb_drive_reset_tb)
	@set -e; for case in $(DRIVE_RESET_FAULT_CASES); do \
	  set -- $$case; fault=$$1; name=$$2; shift 2; log=$(DRIVE_RESET_DIR)/fault_$$fault/$$name.log; \
	  if timeout 120 $(DRIVE_RESET_DIR)/fault_$$fault/stpb_drive_reset_tb +case=$$name > $$log 2>&1 \
	     && ! grep -q 'DIRECTED FAIL' $$log; then \
	    echo "test-bench-drive-reset: FAIL: $$name passed with $$fault"; exit 1; fi; \
	  case "$$*" in "Assertion failed"*) pattern="$$*" ;; *) pattern="$$name: $$*" ;; esac; \
	  grep -q "$$pattern" $$log || { echo "test-bench-drive-reset: FAIL: $$name did not report '$$*' with $$fault"; exit 1; }; \
	  echo "test-bench-drive-reset: $$name caught $$fault: $$(grep -m1 "$$pattern" $$log | sed 's/^ERROR cycle [0-9]*: //')"; \
	done
