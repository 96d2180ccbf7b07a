# Testbench runs in Poppy

.PHONY: bench-four-state

bench-four-state: $(BENCH_DIR)/files.f
	tb/run_bench.sh $(BENCH_DIR)/poppy/logs $(BENCH_PERIOD_NS) "$(BENCH_RUNS)" \
	  poppy sim -f $(BENCH_DIR)/files.f --top stpb_tb --timescale 1ns/1ps --seed 1 --threads 1

# Four-state reset check: no control output unknown during or after reset
RESET_X_FILES = $(BENCH_RTL) $(BENCH_SRAM) tb/models/sky130_fd_sc_hd__sdlclkp_2.v tb/stpb_reset_x_tb.sv
RESET_X_DIR = $(BENCH_DIR)/reset_x

.PHONY: reset-x test-reset-x
$(RESET_X_DIR)/files.f: $(RESET_X_FILES)
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RESET_X_FILES) > $@

reset-x: $(RESET_X_DIR)/files.f
	@echo "reset-x: four-state reset check of stpb_cluster"
	poppy sim -f $< --top stpb_reset_x_tb --timescale 1ns/1ps --seed 1 --threads 1 > $(RESET_X_DIR)/run.log 2>&1; \
	  status=$$?; grep -E 'reset x|RESET X' $(RESET_X_DIR)/run.log | head -40; \
	  test $$status -eq 0 && grep -q '^RESET X PASS' $(RESET_X_DIR)/run.log

# The check, seen to fail with one input driven unknown
test-reset-x: $(RESET_X_DIR)/files.f
	@! poppy sim -f $< --top stpb_reset_x_tb --timescale 1ns/1ps --seed 1 --threads 1 +bad_input > $(RESET_X_DIR)/bad.log 2>&1 \
	  || { echo "test-reset-x: FAIL: an unknown input passed the check"; exit 1; }
	@grep -q 'RESET X FAIL' $(RESET_X_DIR)/bad.log || { echo "test-reset-x: FAIL: no failure reported"; exit 1; }
	@grep 'RESET X FAIL' $(RESET_X_DIR)/bad.log | head -3
	@echo "test-reset-x: PASS (the unknown input was reported)"
