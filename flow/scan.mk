# Scan chain flush of the placed netlist

# NETLIST names the synthesized netlist for the flow, so only a value from the
# command line replaces the placed one here.
SCAN_NETLIST   ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/pnr/5_scan_stitch.v)
CHAINS         ?= $(BUILD)/pnr/scan_chains.txt
SCAN_FLUSH_DIR ?= $(BUILD)/scan_flush

.PHONY: scan-flush test-scan-flush

scan-flush:
	@NETLIST=$(SCAN_NETLIST) CHAINS=$(CHAINS) SCAN_FLUSH_DIR=$(SCAN_FLUSH_DIR) SCAN_FLUSH_RUN=run \
	  scripts/scan_flush.sh

# The flush, seen to fail on a chain list that leaves the last flop off chain 3
SCAN_BAD_CHAINS = $(SCAN_FLUSH_DIR)/bad_chains.txt
test-scan-flush:
	@test -s $(CHAINS) || { echo "test-scan-flush: FAIL: missing $(CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_FLUSH_DIR)
	@awk '$$1 == 3 { line = $$1 " " $$2 " " ($$3 - 1); for (field = 4; field < NF; field++) line = line " " $$field; $$0 = line } { print }' \
	  $(CHAINS) > $(SCAN_BAD_CHAINS)
	@echo "test-scan-flush: flushing with chain 3 one flop short in $(SCAN_BAD_CHAINS)"
	@! NETLIST=$(SCAN_NETLIST) CHAINS=$(SCAN_BAD_CHAINS) SCAN_FLUSH_DIR=$(SCAN_FLUSH_DIR) SCAN_FLUSH_RUN=bad \
	  scripts/scan_flush.sh > $(SCAN_FLUSH_DIR)/bad.out 2>&1 \
	  || { cat $(SCAN_FLUSH_DIR)/bad.out; echo "test-scan-flush: FAIL: the flush passed a wrong chain list"; exit 1; }
	@grep -E 'chain +3 .*FAIL' $(SCAN_FLUSH_DIR)/bad.out \
	  || { cat $(SCAN_FLUSH_DIR)/bad.out; echo "test-scan-flush: FAIL: chain 3 was not reported"; exit 1; }
	@test "$$(grep -c -E 'chain +[0-9]+ .*: PASS' $(SCAN_FLUSH_DIR)/bad.out)" -eq 15 \
	  || { cat $(SCAN_FLUSH_DIR)/bad.out; echo "test-scan-flush: FAIL: the other 15 chains did not pass"; exit 1; }
	@echo "test-scan-flush: PASS (the short chain was reported)"
