# Reset structure of the cfg_clk domain

CFG_RESET_RTL    ?= rtl
CFG_RESET_DIR    ?= $(BUILD)/check_cfg_reset
CFG_RESET_FILES   = $(CFG_RESET_RTL)/stpb_pkg.sv $(filter-out %/stpb_pkg.sv,$(sort $(wildcard $(CFG_RESET_RTL)/*.sv)))
CFG_RESET_MACROS  = tb/models/sky130_fd_sc_hd__sdlclkp_2.v \
                    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: check-cfg-reset test-check-cfg-reset

# Fail on any asynchronous set or reset of a flop on cfg_clk, except the core reset's clear
check-cfg-reset:
	@mkdir -p $(CFG_RESET_DIR)
	@CHECK_TOP=stpb_cluster CHECK_CLOCK=cfg_clk CHECK_CORE_RESET=core_rst_sync_n \
	  CHECK_FILES="$(CFG_RESET_FILES)" CHECK_MACROS="$(CFG_RESET_MACROS)" CHECK_DIR=$(CFG_RESET_DIR) \
	  yosys -q -l $(CFG_RESET_DIR)/yosys.log -c scripts/check_cfg_reset.tcl

# The check, seen to fail on a copy of the RTL whose cfg_toggle takes the cfg reset asynchronously
CFG_RESET_BAD = $(CFG_RESET_DIR)/bad_input
test-check-cfg-reset:
	@rm -rf $(CFG_RESET_BAD)
	@mkdir -p $(CFG_RESET_BAD)
	@cp -r rtl $(CFG_RESET_BAD)/rtl
	@patch -s -d $(CFG_RESET_BAD) -p1 < tests/cases/cfg_reset_async_toggle.patch \
	  || { echo "test-check-cfg-reset: FAIL: the bad-input patch does not apply"; exit 1; }
	@echo "test-check-cfg-reset: checking $(CFG_RESET_BAD)/rtl"
	@! $(MAKE) --no-print-directory check-cfg-reset CFG_RESET_RTL=$(CFG_RESET_BAD)/rtl CFG_RESET_DIR=$(CFG_RESET_BAD) \
	  > $(CFG_RESET_BAD)/check.out 2>&1 \
	  || { cat $(CFG_RESET_BAD)/check.out; echo "test-check-cfg-reset: FAIL: the check passed an asynchronous cfg reset"; exit 1; }
	@grep -x 'check_cfg_reset:   u_regs.cfg_toggle' $(CFG_RESET_BAD)/check.out > /dev/null \
	  && grep -q 'FAIL: an asynchronous set or reset on 1 of the [0-9]* flops' $(CFG_RESET_BAD)/check.out \
	  || { cat $(CFG_RESET_BAD)/check.out; echo "test-check-cfg-reset: FAIL: cfg_toggle was not the one flop reported"; exit 1; }
	@grep 'FAIL' $(CFG_RESET_BAD)/check.out
	@echo "test-check-cfg-reset: PASS (the asynchronous reset on cfg_toggle was reported)"
