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
