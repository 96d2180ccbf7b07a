# Testbench runs in Poppy

.PHONY: bench-four-state

bench-four-state: $(BENCH_DIR)/files.f
	tb/run_bench.sh $(BENCH_DIR)/poppy/logs $(BENCH_PERIOD_NS) "$(BENCH_RUNS)" \
	  poppy sim -f $(BENCH_DIR)/files.f --top stpb_tb --timescale 1ns/1ps --seed 1 --threads 1
