# Equivalence of a netlist with the RTL
#
#   make equivalence NETLIST=FILE [SCAN=1]   prove FILE equal to the RTL; exit 0 only on a proof
#   make equivalence NETLIST=FILE SCAN=1 ROUTED=1   the same for a netlist after the clock stage
#   make test-equivalence                    the check, seen to fail on a netlist with one gate changed
#   make test-equivalence-routed             the routed check, seen to fail on three faulty netlists
#
# SCAN=1 is for the placed netlist with stitched chains: scan_en and test_mode are held at 0 and
# scan_out is left out of both designs. EQ_HINTS names the synthesis hints (none for other netlists).
# ROUTED=1 merges the clock gate copies of the clock stage into their originals in the netlist copy
# (scripts/merge_gate_copies.py), since the checker finds no partner for the copies' latches.

BUILD ?= build
NUM_CONTEXTS ?= 3
SYNTH_TOP ?= stpb_cluster
SYNTH_DIR ?= $(BUILD)/synth
RESTRICTED_LIB_DIR ?= $(BUILD)/lib
NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
SCAN ?= 0
ROUTED ?= 0
EQ_DIR ?= $(BUILD)/eqcheck/run
EQ_HINTS ?= $(if $(filter $(abspath $(NETLIST)),$(abspath $(SYNTH_DIR)/$(SYNTH_TOP).v)),$(SYNTH_DIR)/hints)
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 3600
EQ_COMMA := ,
EQ_CONSTANTS := constants: {scan_en: 0$(EQ_COMMA) test_mode: 0}
EQ_LIBERTY = $(RESTRICTED_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(RESTRICTED_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

ifneq ($(wildcard design.json),)
EQ_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQ_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
EQ_FILES ?= $(wildcard rtl/*.sv)
EQ_INCLUDE ?=
endif

# Take scan_out off a netlist copy: the port leaves the header and its declaration becomes a wire
EQ_REMOVE_SCAN_OUT = perl -0777 -i -pe '\
  $$n = s/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/g; \
  die "eqcheck: scan_out is not an output of the netlist\n" unless $$n == 1; \
  s/(module\s+$(SYNTH_TOP)\s*\()(.*?)\)\s*;/my @all = split(m{,}, $$2); my @kept = grep { !m{^\s*scan_out\s*$$} } @all; \
    die "eqcheck: scan_out is not in the port list\n" unless @all == @kept + 1; $$1 . join(",", @kept) . ");"/se \
  or die "eqcheck: no module $(SYNTH_TOP) in the netlist\n";'

.PHONY: equivalence equivalence-paired test-equivalence test-equivalence-routed

equivalence:
	@test -s "$(NETLIST)" || { echo "eqcheck: FAIL: no netlist at '$(NETLIST)'"; exit 1; }
	@test -n "$(EQ_FILES)" || { echo "eqcheck: FAIL: no RTL found"; exit 1; }
	@for lib in $(EQ_LIBERTY); do test -s $$lib || { echo "eqcheck: FAIL: $$lib missing (make lib)"; exit 1; }; done
	@test "$(ROUTED)" != 1 -o "$(SCAN)" = 1 || { echo "eqcheck: FAIL: ROUTED=1 needs SCAN=1, as the routed netlist holds the chains"; exit 1; }
	@echo "eqcheck: $(NETLIST) against the RTL, NUM_CONTEXTS=$(NUM_CONTEXTS), SCAN=$(SCAN), ROUTED=$(ROUTED)"
	@test "$(ROUTED)" = 1 || ! grep -qE '_copy[0-9]+ +\(' $(NETLIST) \
	  || echo "eqcheck: note: the netlist holds clock gate copies, which leave registers unpaired without ROUTED=1"
	@for file in $(EQ_FILES); do test $$file -nt $(NETLIST) && echo "eqcheck: note: $$file is newer than the netlist"; done; true
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBERTY)) -G NUM_CONTEXTS=$(NUM_CONTEXTS) \
	  $(addprefix -I ,$(EQ_INCLUDE)) $(if $(filter 1,$(SCAN)),--remove-port scan_out) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(EQ_FILES)
	$(if $(filter 1,$(ROUTED)),python3 scripts/merge_gate_copies.py $(addprefix --liberty ,$(EQ_LIBERTY)) \
	  --netlist $(NETLIST) --out $(EQ_DIR)/in/netlist.v,cp $(NETLIST) $(EQ_DIR)/in/netlist.v)
	$(if $(filter 1,$(SCAN)),$(EQ_REMOVE_SCAN_OUT) $(EQ_DIR)/in/netlist.v)
	$(if $(EQ_HINTS),cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints)
	@# Let an x of the RTL take any value where the reference holds one
	@if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/in/findings.txt; then \
	  echo "eqcheck: the reference holds x or open cases, so golden_x is dont_care:"; \
	  grep -E '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/in/findings.txt | head -20; \
	  echo dont_care > $(EQ_DIR)/in/golden_x; \
	else \
	  echo free > $(EQ_DIR)/in/golden_x; \
	fi
	sed -e 's|@TOP@|$(SYNTH_TOP)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBERTY),'$(abspath $(shell readlink -f $(lib)))',)|; s|,]|]|" \
	    -e "s|@GOLDEN_X@|$$(cat $(EQ_DIR)/in/golden_x)|" \
	    -e "s|@HINTS@|$(if $(EQ_HINTS),'in/hints')|" \
	    -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(EQ_THREADS)|' \
	    -e 's|@CONSTANTS@|$(if $(filter 1,$(SCAN)),$(EQ_CONSTANTS))|' \
	    tools/eqcheck.job.yaml > $(EQ_DIR)/job.yaml
	@# The checker refuses paths through links and inputs in its own folder: run it in the real folder
	cd $$(cd $(EQ_DIR) && pwd -P) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; echo $$status > exit_status; grep -E 'Verdict|ERROR|error|differ' run.log | tail -20; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status), see $(EQ_DIR)/run.log"; exit 1; fi
	@echo "eqcheck: PASS"

# Compare a netlist after scan stitching register by register with the synthesized netlist it
# came from, scan held off. The flow keeps the registers' names, and the clock stage's gate copies
# stand for their originals. With the check against the RTL this makes a chain, RTL to synthesized
# to routed, whose second link is paired and so finds a changed gate in the routed netlist by its
# cone alone. scan_out is taken off both copies, as the synthesized netlist ties it low.
EQ_SYNTH_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
equivalence-paired:
	@test -s "$(NETLIST)" || { echo "eqcheck: FAIL: no netlist at '$(NETLIST)'"; exit 1; }
	@test -s "$(EQ_SYNTH_NETLIST)" || { echo "eqcheck: FAIL: no synthesized netlist at '$(EQ_SYNTH_NETLIST)' (make synth)"; exit 1; }
	@for lib in $(EQ_LIBERTY); do test -s $$lib || { echo "eqcheck: FAIL: $$lib missing (make lib)"; exit 1; }; done
	@echo "eqcheck: $(NETLIST) against $(EQ_SYNTH_NETLIST), register by register"
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(EQ_SYNTH_NETLIST) $(EQ_DIR)/in/golden.v
	cp $(NETLIST) $(EQ_DIR)/in/netlist.v
	$(EQ_REMOVE_SCAN_OUT) $(EQ_DIR)/in/golden.v
	$(EQ_REMOVE_SCAN_OUT) $(EQ_DIR)/in/netlist.v
	sed -e 's|@TOP@|$(SYNTH_TOP)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBERTY),'$(abspath $(shell readlink -f $(lib)))',)|; s|,]|]|" \
	    -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(EQ_THREADS)|' \
	    tools/eqcheck_paired.job.yaml > $(EQ_DIR)/job.yaml
	cd $$(cd $(EQ_DIR) && pwd -P) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; echo $$status > exit_status; grep -E 'Verdict|ERROR|error|differ' run.log | tail -20; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status), see $(EQ_DIR)/run.log"; exit 1; fi
	@echo "eqcheck: PASS"

# Change one gate of the synthesized netlist, which the check must find (exit 1 of the checker)
test-equivalence:
	@test -s $(SYNTH_DIR)/$(SYNTH_TOP).v || { echo "test-equivalence: FAIL: run make synth first"; exit 1; }
	rm -rf $(BUILD)/eqcheck/test && mkdir -p $(BUILD)/eqcheck/test
	perl -0777 -pe 's/sky130_fd_sc_hd__nand2_1(\s)/sky130_fd_sc_hd__and2_1$$1/ or die "test-eqcheck: no nand2_1 to change\n"; \
	  s/(sky130_fd_sc_hd__and2_1\s+\S+\s*\((?:[^;]*?))\.Y\(/$$1.X(/s or die "test-eqcheck: no output pin to rename\n";' \
	  $(SYNTH_DIR)/$(SYNTH_TOP).v > $(BUILD)/eqcheck/test/changed.v
	-$(MAKE) --no-print-directory -f tools/eqcheck.mk equivalence NETLIST=$(BUILD)/eqcheck/test/changed.v \
	  EQ_DIR=$(BUILD)/eqcheck/test/run EQ_HINTS=$(SYNTH_DIR)/hints EQ_BUDGET_S=600
	@status=$$(cat $(BUILD)/eqcheck/test/run/exit_status 2>/dev/null); \
	if [ "$$status" = 1 ]; then \
	  echo "test-eqcheck: PASS (the changed netlist was found not equivalent)"; \
	else \
	  echo "test-equivalence: FAIL: the checker ended with '$$status', not 1"; exit 1; \
	fi

# The routed check on three faults, in both links: against the RTL with the gate copies merged,
# and register by register against the synthesized netlist. Two faults change one nand2 into an
# and2, the first of the routed netlist and the one that test-equivalence changes in the
# synthesized netlist, and one of the links must find each (exit 1) while neither passes. The
# third moves a clock gate copy onto the enable of a gate in another block, which the merge must
# refuse and the paired link must find. The unchanged netlist must pass the paired link, so that
# its findings mean something.
EQ_ROUTED_NETLIST ?= $(BUILD)/pnr/9_route.v
EQ_ROUTED_TEST = $(BUILD)/eqcheck/test_routed
test-equivalence-routed:
	@test -s $(EQ_ROUTED_NETLIST) || { echo "test-equivalence-routed: FAIL: no routed netlist at $(EQ_ROUTED_NETLIST)"; exit 1; }
	@test -s $(SYNTH_DIR)/$(SYNTH_TOP).v || { echo "test-equivalence-routed: FAIL: run make synth first"; exit 1; }
	rm -rf $(EQ_ROUTED_TEST) && mkdir -p $(EQ_ROUTED_TEST)
	cp $(EQ_ROUTED_NETLIST) $(EQ_ROUTED_TEST)/unchanged.v
	perl -0777 -pe 's/sky130_fd_sc_hd__nand2_1(\s)/sky130_fd_sc_hd__and2_1$$1/ or die "test-equivalence-routed: no nand2_1 to change\n"; \
	  s/(sky130_fd_sc_hd__and2_1\s+\S+\s*\((?:[^;]*?))\.Y\(/$$1.X(/s or die "test-equivalence-routed: no output pin to rename\n";' \
	  $(EQ_ROUTED_NETLIST) > $(EQ_ROUTED_TEST)/first_nand2.v
	name=$$(perl -ne 'if (/sky130_fd_sc_hd__nand2_1\s+(\S+)/) { print $$1; exit }' $(SYNTH_DIR)/$(SYNTH_TOP).v); \
	  test -n "$$name" || { echo "test-equivalence-routed: FAIL: no nand2_1 in the synthesized netlist"; exit 1; }; \
	  echo "test-equivalence-routed: the synthesized netlist's first nand2 is $$name"; \
	  NAND=$$name perl -0777 -pe 'my $$done = s/sky130_fd_sc_hd__nand2_\d+(\s+\Q$$ENV{NAND}\E\s*\([^;]*?)\.Y\(/sky130_fd_sc_hd__and2_1$$1.X(/s; \
	    $$done or die "test-equivalence-routed: no nand2 named $$ENV{NAND} in the routed netlist\n";' \
	  $(EQ_ROUTED_NETLIST) > $(EQ_ROUTED_TEST)/synthesis_nand2.v
	perl -0777 -pe '/sdlclkp_\d+\s+\\?(\w+)\.\S*_copy1\s*\(/ or die "test-equivalence-routed: no gate copy\n"; my $$block = $$1; \
	  /sdlclkp_\d+\s+(?!\\?\Q$$block\E\.)\S+\s*\([^;]*?\.GATE\(([^)]*?)\s*\)/ or die "test-equivalence-routed: no gate outside $$block\n"; my $$enable = $$1; \
	  s/(sdlclkp_\d+\s+\\?\Q$$block\E\.\S*_copy1\s*\([^;]*?\.GATE\()[^)]*?(\s*\))/$$1$$enable $$2/ or die "test-equivalence-routed: no enable pin\n"; \
	  print STDERR "test-equivalence-routed: the first gate copy in $$block now takes the enable $$enable\n";' \
	  $(EQ_ROUTED_NETLIST) > $(EQ_ROUTED_TEST)/rewired.v
	@for case in first_nand2 synthesis_nand2 rewired; do \
	  echo "test-equivalence-routed: case $$case against the RTL"; \
	  $(MAKE) --no-print-directory -f tools/eqcheck.mk equivalence NETLIST=$(EQ_ROUTED_TEST)/$$case.v SCAN=1 ROUTED=1 \
	    EQ_DIR=$(EQ_ROUTED_TEST)/$$case EQ_BUDGET_S=1800 > $(EQ_ROUTED_TEST)/$$case.log 2>&1; \
	  grep -E '^(merge_gate_copies|eqcheck): (FAIL|PASS)|\] Verdict' $(EQ_ROUTED_TEST)/$$case.log | cut -c1-300; \
	done
	@for case in unchanged first_nand2 synthesis_nand2 rewired; do \
	  echo "test-equivalence-routed: case $$case against the synthesized netlist"; \
	  $(MAKE) --no-print-directory -f tools/eqcheck.mk equivalence-paired NETLIST=$(EQ_ROUTED_TEST)/$$case.v \
	    EQ_DIR=$(EQ_ROUTED_TEST)/$${case}_paired EQ_BUDGET_S=1800 > $(EQ_ROUTED_TEST)/$${case}_paired.log 2>&1; \
	  grep -E '^eqcheck: (FAIL|PASS)|\] Verdict' $(EQ_ROUTED_TEST)/$${case}_paired.log | cut -c1-300; \
	done
	@failed=0; \
	result() { cat $(EQ_ROUTED_TEST)/$$1/exit_status 2>/dev/null || echo none; }; \
	status=$$(result unchanged_paired); \
	if [ "$$status" = 0 ]; then \
	  echo "test-equivalence-routed: unchanged passes against the synthesized netlist"; \
	else \
	  echo "test-equivalence-routed: FAIL: the unchanged netlist ended with '$$status' against the synthesized netlist, not 0"; failed=1; \
	fi; \
	for case in first_nand2 synthesis_nand2; do \
	  rtl=$$(result $$case); paired=$$(result $${case}_paired); \
	  echo "test-equivalence-routed: $$case: exit $$rtl against the RTL, exit $$paired against the synthesized netlist"; \
	  if [ "$$rtl" = 0 ] || [ "$$paired" = 0 ]; then \
	    echo "test-equivalence-routed: FAIL: a link passed $$case"; failed=1; \
	  elif [ "$$rtl" = 1 ] || [ "$$paired" = 1 ]; then \
	    echo "test-equivalence-routed: $$case found not equivalent"; \
	  else \
	    echo "test-equivalence-routed: FAIL: neither link found $$case not equivalent"; failed=1; \
	  fi; \
	done; \
	if grep -q '^merge_gate_copies: FAIL: .*_copy1 pin GATE' $(EQ_ROUTED_TEST)/rewired.log \
	  && ! grep -q '^eqcheck: PASS' $(EQ_ROUTED_TEST)/rewired.log; then \
	  echo "test-equivalence-routed: rewired refused by the merge"; \
	else \
	  echo "test-equivalence-routed: FAIL: the merge did not refuse the rewired copy"; failed=1; \
	fi; \
	status=$$(result rewired_paired); \
	if [ "$$status" = 1 ]; then \
	  echo "test-equivalence-routed: rewired found not equivalent against the synthesized netlist"; \
	else \
	  echo "test-equivalence-routed: FAIL: rewired ended with '$$status' against the synthesized netlist, not 1"; failed=1; \
	fi; \
	test $$failed = 0 || exit 1
	@echo "test-equivalence-routed: PASS (the unchanged netlist passes the paired link, both changed netlists were found not equivalent, the rewired copy refused and found)"
