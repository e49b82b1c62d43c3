# ----------------------------------------------------------------------
# checks.mk  Scan shift and targets of one stage
# ----------------------------------------------------------------------

CHECK_STAGE  ?= 6_finish
LAYOUT_DIR   ?= $(CURDIR)/build/layout
CHECK_DIR    ?= $(CURDIR)/build/checks/$(CHECK_STAGE)
CHECK_DB     := $(LAYOUT_DIR)/$(CHECK_STAGE)/zsw.odb
CHECK_DEF    := $(LAYOUT_DIR)/$(CHECK_STAGE)/zsw.def
CHECK_SDC    ?= $(CURDIR)/constraints/zsw_func.sdc
# 1 to judge the reset delay of clk alone and nothing else
CHECK_RESET_ONLY ?= 0
OPENROAD     ?= openroad

# Chains are stitched at placement and later stages keep them.
SCAN_CHAINS  ?= $(LAYOUT_DIR)/3_place/scan_chains.txt
SCAN_BENCH   := tests/scan/zsw_scan_tb.sv

.PHONY: scan-sim targets targets-bad targets-reset-bad

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# SCAN_NETLIST names a netlist to shift instead of the stage's own.
scan-sim:
	@for input in $(if $(SCAN_NETLIST),$(SCAN_NETLIST),$(CHECK_DB)) $(SCAN_CHAINS); do \
	    test -f $$input || { echo "scan-sim: $$input is missing" >&2; exit 1; }; \
	done
	@mkdir -p $(CHECK_DIR)
ifeq ($(SCAN_NETLIST),)
	$(call layout_netlist_recipe,$(CHECK_DB),$(CHECK_DIR)/zsw.v)
endif
	@awk '$$1 == "chain" { printf "+scan_length%d=%d\n", $$2, $$4 }' $(SCAN_CHAINS) > $(CHECK_DIR)/scan_lengths.args
	$(call scan_sim_recipe,$(if $(SCAN_NETLIST),$(SCAN_NETLIST),$(CHECK_DIR)/zsw.v),$(SCAN_BENCH),-f $(CHECK_DIR)/scan_lengths.args,$(CHECK_DIR)/scan_sim.log)

# ----------------------------------------------------------------------
# Targets outside sign-off
# ----------------------------------------------------------------------

targets:
	@test -f $(CHECK_DEF) || { echo "targets: $(CHECK_DEF) is missing" >&2; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_SDC) CHECK_RESET_ONLY=$(CHECK_RESET_ONLY) $(OPENROAD) -no_init -no_splash -threads 8 -exit -log $(CHECK_DIR)/targets.log \
	    $(CURDIR)/checks/targets.tcl 2>&1 | grep -E '^(PASS|FAIL|NOTE|[0-9]+ failed)|ERROR|Error'

# The second target shows the tree targets failing on a copy with forty
# registers moved onto the net of the tree's root buffer.
targets-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@CHECK_DB=$(CHECK_DB) BAD_DEF=$(CHECK_DIR)/bad/zsw.def $(PNR) -no_init -no_splash -exit -log $(CHECK_DIR)/bad/root_sinks.log \
	    $(CURDIR)/tests/cases/root_sinks.tcl > /dev/null
	@if $(MAKE) --no-print-directory targets CHECK_DEF=$(CHECK_DIR)/bad/zsw.def CHECK_DIR=$(CHECK_DIR)/bad > $(CHECK_DIR)/bad/targets.txt; then \
	    echo "targets-bad: the early registers were not found" >&2; exit 1; \
	elif grep -q '^FAIL  clk skew' $(CHECK_DIR)/bad/targets.txt; then \
	    grep -E '^FAIL  clk (skew|tree)' $(CHECK_DIR)/bad/targets.txt; echo "targets-bad: failed as it must"; \
	else echo "targets-bad: failed, but not on the clk skew" >&2; exit 1; fi

# The third shows the reset delay failing on a copy with thirty delay cells
# between the acknowledge register and its synchronizer.
targets-reset-bad:
	@mkdir -p $(CHECK_DIR)/reset_bad
	@CHECK_DB=$(CHECK_DB) BAD_DEF=$(CHECK_DIR)/reset_bad/zsw.def $(PNR) -no_init -no_splash -exit -log $(CHECK_DIR)/reset_bad/reset_detour.log \
	    $(CURDIR)/tests/cases/reset_detour.tcl > /dev/null
	@if $(MAKE) --no-print-directory targets CHECK_DEF=$(CHECK_DIR)/reset_bad/zsw.def CHECK_DIR=$(CHECK_DIR)/reset_bad > $(CHECK_DIR)/reset_bad/targets.txt; then \
	    echo "targets-reset-bad: the detour was not found" >&2; exit 1; \
	elif grep -q '^FAIL  reset of clk alone: rst_n to the acknowledge' $(CHECK_DIR)/reset_bad/targets.txt; then \
	    grep -E '^(PASS|FAIL)  reset of clk alone' $(CHECK_DIR)/reset_bad/targets.txt; echo "targets-reset-bad: failed as it must"; \
	else echo "targets-reset-bad: failed, but not on the acknowledge's reset delay" >&2; exit 1; fi
