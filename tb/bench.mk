# Testbench builds and runs

PDK_ROOT ?= /opt/pdk
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 13.333
BENCH_BUILD_JOBS ?= 1
BENCH_RUNS ?= test=workload test=resets test=staging test=events test=translation test=recovery \
              test=full test=release test=misc test=random,seed=1 test=random,seed=2

BENCH_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_RTL = rtl/stpb_pkg.sv $(filter-out rtl/stpb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB = tb/models/sky130_fd_sc_hd__sdlclkp_2.v tb/stpb_ref_model.sv tb/stpb_drive_model.sv tb/stpb_tb.sv
BENCH_FILES = $(BENCH_RTL) $(BENCH_SRAM) $(BENCH_TB)

.PHONY: bench-verilator

$(BENCH_DIR)/files.f: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $@

# Build once, then every run on one thread
$(BENCH_DIR)/verilator/stpb_tb: $(BENCH_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module stpb_tb \
	  -f $(BENCH_DIR)/files.f --Mdir $(BENCH_DIR)/verilator -o stpb_tb -j $(BENCH_BUILD_JOBS)

bench-verilator: $(BENCH_DIR)/verilator/stpb_tb
	tb/run_bench.sh $(BENCH_DIR)/verilator/logs $(BENCH_PERIOD_NS) "$(BENCH_RUNS)" $(BENCH_DIR)/verilator/stpb_tb

include tools/bench.mk

# Runs outside CI's default list
.PHONY: bench-model bench-long bench-contexts4 test-bench-checks test-bench-faults

# The workload with the reference model in the design's place
BENCH_MODEL_DIR = $(BENCH_DIR)/model_only
BENCH_MODEL_FILES = tb/stpb_ref_model.sv tb/stpb_drive_model.sv tb/stpb_cluster_model.sv tb/stpb_tb.sv
BENCH_MODEL_RUNS ?= test=workload,expect_figure=1000

$(BENCH_MODEL_DIR)/stpb_tb: $(BENCH_MODEL_FILES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module stpb_tb \
	  $(BENCH_MODEL_FILES) --Mdir $(BENCH_MODEL_DIR) -o stpb_tb -j $(BENCH_BUILD_JOBS)

bench-model: $(BENCH_MODEL_DIR)/stpb_tb
	tb/run_bench.sh $(BENCH_MODEL_DIR)/logs $(BENCH_PERIOD_NS) "$(BENCH_MODEL_RUNS)" $<

# The workload at double length on the RTL
BENCH_LONG_RUNS ?= test=workload,frames=164,min_span=40000,expect_figure=1000

bench-long: $(BENCH_DIR)/verilator/stpb_tb
	tb/run_bench.sh $(BENCH_DIR)/verilator/logs $(BENCH_PERIOD_NS) "$(BENCH_LONG_RUNS)" $<

# Four contexts a port. The testbench instantiates the block with its
# default parameters, so this build compiles a copy whose instance sets them.
BENCH_CONTEXTS4_DIR = $(BENCH_DIR)/contexts4
BENCH_CONTEXTS4_RUNS ?= test=recovery,outstanding=31 $(BENCH_RUNS)

$(BENCH_CONTEXTS4_DIR)/stpb_tb.sv: tb/stpb_tb.sv
	mkdir -p $(@D)
	sed 's/^  stpb_cluster dut (/  stpb_cluster #(.NUM_CONTEXTS(4)) dut (/' $< > $@
	grep -q 'NUM_CONTEXTS(4)) dut' $@

$(BENCH_CONTEXTS4_DIR)/stpb_tb: $(BENCH_RTL) $(BENCH_SRAM) $(filter-out tb/stpb_tb.sv,$(BENCH_TB)) $(BENCH_CONTEXTS4_DIR)/stpb_tb.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module stpb_tb \
	  $^ --Mdir $(BENCH_CONTEXTS4_DIR) -o stpb_tb -j $(BENCH_BUILD_JOBS)

bench-contexts4: $(BENCH_CONTEXTS4_DIR)/stpb_tb
	tb/run_bench.sh $(BENCH_CONTEXTS4_DIR)/logs $(BENCH_PERIOD_NS) "$(BENCH_CONTEXTS4_RUNS)" $<

# Each check of these runs, seen to fail on a wrong expectation: build, run, message
BENCH_CHECKS_DIR = $(BENCH_DIR)/checks
BENCH_CHECK_CASES = \
  "verilator test=workload,expect_figure=999 throughput figure 1000, expected 999" \
  "model_only test=workload,expect_figure=999 throughput figure 1000, expected 999" \
  "verilator test=workload,min_span=40000 cycles, 40000 required" \
  "verilator test=recovery,outstanding=31 23 tags outstanding at the NCQ error, 31 required"

test-bench-checks: $(BENCH_DIR)/verilator/stpb_tb $(BENCH_MODEL_DIR)/stpb_tb
	@mkdir -p $(BENCH_CHECKS_DIR)
	@set -e; for case in $(BENCH_CHECK_CASES); do \
	  set -- $$case; build=$$1; run=$$2; shift 2; \
	  log=$(BENCH_CHECKS_DIR)/$$build-$$(echo $$run | tr '=,' '-_').log; \
	  if $(BENCH_DIR)/$$build/stpb_tb $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
	     && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "test-bench-checks: FAIL: $$build $$run passed"; exit 1; fi; \
	  grep -q "$$*" $$log || { echo "test-bench-checks: FAIL: $$build $$run did not report '$$*'"; exit 1; }; \
	  echo "test-bench-checks: $$build $$run failed as expected: $$*"; \
	done

# Planted faults, each on a patched copy of the RTL and caught by the run named: fault, run, message
BENCH_FAULTS = reject_live_index write_close_early dma_setup_late_route release_rest_unwritten frame_counted_at_end \
               issue_during_log_wait log_answer_stall_step
BENCH_FAULT_CASES = \
  "reject_live_index test=release reject answers not sent" \
  "write_close_early test=misc command issued during a write data phase" \
  "dma_setup_late_route test=workload cycles behind a DMA Setup" \
  "release_rest_unwritten test=release unexpected frame on sas_tx" \
  "frame_counted_at_end test=release while a frame for it still arrives, expected RELEASING" \
  "issue_during_log_wait test=random,seed=1 command issued while another was in flight" \
  "log_answer_stall_step test=random,seed=2 sof inside a frame"

$(BENCH_DIR)/fault_%/stpb_tb: tests/faults/%.patch $(BENCH_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	cd $(@D) && patch -s -p1 < $(CURDIR)/$<
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module stpb_tb \
	  $(addprefix $(@D)/,$(BENCH_RTL)) $(BENCH_SRAM) $(BENCH_TB) --Mdir $(@D) -o stpb_tb -j $(BENCH_BUILD_JOBS)

test-bench-faults: $(patsubst %,$(BENCH_DIR)/fault_%/stpb_tb,$(BENCH_FAULTS))
	@set -e; for case in $(BENCH_FAULT_CASES); do \
	  set -- $$case; fault=$$1; run=$$2; shift 2; \
	  log=$(BENCH_DIR)/fault_$$fault/$$(echo $$run | tr '=,' '-_').log; \
	  if $(BENCH_DIR)/fault_$$fault/stpb_tb $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
	     && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "test-bench-faults: FAIL: $$run passed with $$fault"; exit 1; fi; \
	  grep -q "$$*" $$log || { echo "test-bench-faults: FAIL: $$run did not report '$$*' with $$fault"; exit 1; }; \
	  echo "test-bench-faults: $$run caught $$fault: $$(grep -m1 "$$*" $$log | sed 's/.*BENCH FAIL: //')"; \
	done
