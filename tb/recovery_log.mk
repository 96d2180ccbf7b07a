# NCQ error recovery log phase bench of one port, at 3 and 6 contexts

PDK_ROOT ?= /opt/pdk
RECOVERY_LOG_DIR ?= $(BUILD)/directed/recovery_log
RECOVERY_LOG_JOBS ?= 2
RECOVERY_LOG_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
RECOVERY_LOG_RTL = rtl/stpb_pkg.sv $(filter-out rtl/stpb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RECOVERY_LOG_TB = tb/directed/stpb_recovery_log_tb.sv
RECOVERY_LOG_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --threads 1 --top-module stpb_recovery_log_tb -j $(RECOVERY_LOG_JOBS)

DIRECTED_BENCHES += bench-recovery-log test-bench-recovery-log
.PHONY: bench-recovery-log test-bench-recovery-log

# Build with the RTL's assertions, one build per context count
$(RECOVERY_LOG_DIR)/contexts%/stpb_recovery_log_tb: $(RECOVERY_LOG_RTL) $(RECOVERY_LOG_TB)
	mkdir -p $(@D)
	$(RECOVERY_LOG_VERILATOR) -GNUM_CONTEXTS=$* tb/models/sky130_fd_sc_hd__sdlclkp_2.v $(RECOVERY_LOG_SRAM) \
	  $(RECOVERY_LOG_RTL) $(RECOVERY_LOG_TB) --Mdir $(@D) -o stpb_recovery_log_tb \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# Pass only on a zero exit and DIRECTED PASS with no error line
bench-recovery-log: $(RECOVERY_LOG_DIR)/contexts3/stpb_recovery_log_tb $(RECOVERY_LOG_DIR)/contexts6/stpb_recovery_log_tb
	@for contexts in 3 6; do \
	  dir=$(RECOVERY_LOG_DIR)/contexts$$contexts; \
	  echo "bench-recovery-log: running $$dir/stpb_recovery_log_tb"; \
	  timeout 300 $$dir/stpb_recovery_log_tb > $$dir/run.log 2>&1; status=$$?; \
	  grep -v '^- \|Reading \|Writing ' $$dir/run.log; \
	  if [ $$status -eq 0 ] && grep -q '^DIRECTED PASS recovery log$$' $$dir/run.log \
	     && ! grep -q -E 'ERROR|DIRECTED FAIL|%Error|Assertion failed' $$dir/run.log; then \
	    echo "bench-recovery-log: PASS at $$contexts contexts"; \
	  else \
	    echo "bench-recovery-log: FAIL at $$contexts contexts, exit status $$status"; exit 1; \
	  fi; \
	done

# Each repaired cause put back into a copy of the RTL, at 3 contexts
$(RECOVERY_LOG_DIR)/fault_%/stpb_recovery_log_tb: tests/faults/%.patch $(RECOVERY_LOG_RTL) $(RECOVERY_LOG_TB)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	cd $(@D) && patch -s -p1 < $(CURDIR)/$<
	$(RECOVERY_LOG_VERILATOR) -GNUM_CONTEXTS=3 tb/models/sky130_fd_sc_hd__sdlclkp_2.v $(RECOVERY_LOG_SRAM) \
	  $(addprefix $(@D)/,$(RECOVERY_LOG_RTL)) $(RECOVERY_LOG_TB) --Mdir $(@D) -o stpb_recovery_log_tb \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# Planted causes, each caught by the case named: fault, case, message
RECOVERY_LOG_FAULTS = log_owner_kept_at_reset log_owner_split_after_reset log_flagged_ends_wait log_copy_unbounded \
                      log_order_ignored log_read_unsent
RECOVERY_LOG_FAULT_CASES = \
  "log_owner_kept_at_reset reset_owner after the drive reset: context 0 log byte 0 01, expected 80" \
  "log_owner_split_after_reset reset_split split after the reset request): context 0 log byte 0 01, expected 80" \
  "log_flagged_ends_wait log_copy copy 16 cycles after the flagged page: no error SDB, expected 404140a1 00000002 to context 0" \
  "log_copy_unbounded log_no_copy no copy after the clean-up SDB: recovery still running" \
  "log_order_ignored log_order log phase out of order: 0 UNEXPECTED_D2H events, expected 4" \
  "log_read_unsent log_order before READ LOG EXT: 1 UNEXPECTED_D2H events, expected 2"

test-bench-recovery-log: $(patsubst %,$(RECOVERY_LOG_DIR)/fault_%/stpb_recovery_log_tb,$(RECOVERY_LOG_FAULTS))
	@set -e; for case in $(RECOVERY_LOG_FAULT_CASES); do \
	  set -- $$case; fault=$$1; name=$$2; shift 2; \
	  log=$(RECOVERY_LOG_DIR)/fault_$$fault/$$name.log; \
	  if timeout 300 $(RECOVERY_LOG_DIR)/fault_$$fault/stpb_recovery_log_tb +case=$$name > $$log 2>&1 \
	     && ! grep -q 'DIRECTED FAIL' $$log; then \
	    echo "test-bench-recovery-log: FAIL: case $$name passed with $$fault"; exit 1; fi; \
	  grep -q "$$*" $$log || { echo "test-bench-recovery-log: FAIL: case $$name did not report '$$*' with $$fault"; exit 1; }; \
	  echo "test-bench-recovery-log: case $$name caught $$fault: $$(grep -m1 "$$*" $$log | sed 's/^ERROR cycle [0-9]*: //')"; \
	done
