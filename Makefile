# ----------------------------------------------------------------------
# Makefile  Build, check and sign-off targets of the ZSW block
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := synth

PDK_ROOT     ?= /opt/pdk
export PDK_ROOT

# build/ is a link to a cache on the team's machines. Elsewhere it is made
# here as a plain folder, or its target is made if the link dangles.
BUILD_READY := $(shell if [ -L build ] && [ ! -d build ]; then mkdir -p "$$(readlink build)"; \
                       elif [ ! -e build ]; then mkdir build; fi; test -d build && echo yes)
ifneq ($(BUILD_READY),yes)
$(error build/ is not a folder and could not be made)
endif

include tools/tools.mk

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

RTL_LIST     := rtl/zsw.f
RTL_FILES    := $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' -e '^[[:space:]]*//' $(RTL_LIST) 2>/dev/null)
SDC_FILES    := $(wildcard constraints/*.sdc)
SYNTH_SDC    := constraints/zsw_func.sdc

SYNTH_DIR    := build/synth
XCHECK_DIR   := build/xcheck
LAYOUT_DIR   := $(CURDIR)/build/layout
ZSW_NETLIST  := $(CURDIR)/$(SYNTH_DIR)/zsw.v
ZSW_SDC      := $(CURDIR)/constraints/zsw.sdc
export LAYOUT_DIR ZSW_NETLIST ZSW_SDC

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# $(call content_stamp,STAMP,FILES,WORDS) names a file that holds the hash
# of the files' contents and the words (tool versions, options). It is
# rewritten only when that hash changes, so a stage reruns on a change of
# content and not of dates.
define content_stamp
$(shell mkdir -p $(dir $(1)); \
    hash=$$( { printf '%s\n' '$(3)'; sha256sum $(2) 2>&1; } | sha256sum | cut -c1-64); \
    [ "$$(cat $(1) 2>/dev/null)" = "$$hash" ] || echo "$$hash" > $(1); \
    echo $(1))
endef

# A stage writes its results beside, then copies each one that changed, so
# later stages see a new date only on new content.
define copy_if_changed
cmp -s $(1) $(2) || cp $(1) $(2)
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_STAMP := $(call content_stamp,$(SYNTH_DIR)/inputs.sha256,$(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES),$(SYNTH_VERSION))

.PHONY: synth
synth: $(SYNTH_DIR)/zsw.v

$(SYNTH_DIR)/synth.done: $(SYNTH_STAMP)
	@rm -rf $(SYNTH_DIR)/run && mkdir -p $(SYNTH_DIR)/run
	@$(call synth_recipe,$(RTL_LIST),$(SYNTH_SDC),$(SYNTH_DIR)/run)
	@$(call copy_if_changed,$(SYNTH_DIR)/run/zsw.v,$(SYNTH_DIR)/zsw.v)
	@cat $(SYNTH_DIR)/run/cells_by_module.txt
	@touch $@

$(SYNTH_DIR)/zsw.v: $(SYNTH_DIR)/synth.done ;

# The layout rules name the netlist by its full path.
$(ZSW_NETLIST): $(SYNTH_DIR)/synth.done ;

# ----------------------------------------------------------------------
# Constraints read on the synthesized netlist
# ----------------------------------------------------------------------

SDC_MODES := func scan_shift
SDC_STAMP := $(call content_stamp,$(SYNTH_DIR)/constraints.sha256,$(SDC_FILES) constraints/check.tcl,)

.PHONY: sdc-check
sdc-check: $(foreach mode,$(SDC_MODES),$(SYNTH_DIR)/sdc_$(mode).rpt)

$(SYNTH_DIR)/sdc_%.rpt: $(SYNTH_DIR)/zsw.v $(SDC_STAMP)
	NETLIST=$< SDC=constraints/zsw_$*.sdc REPORT=$@.new openroad -no_init -exit constraints/check.tcl \
	    > $(SYNTH_DIR)/sdc_$*.log 2>&1 || { cat $@.new 2>/dev/null; tail -20 $(SYNTH_DIR)/sdc_$*.log; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQUIV_STAMP := $(call content_stamp,$(EQUIV_DIR)/inputs.sha256,$(RTL_LIST) $(RTL_FILES) $(EQUIV_TOOL_FILES),$(EQUIV_VERSION) $(SYNTH_VERSION))

.PHONY: equiv equiv-place equiv-finish
equiv: $(EQUIV_DIR)/synth/pass

$(EQUIV_DIR)/synth/pass: $(SYNTH_DIR)/zsw.v $(EQUIV_STAMP)
	@rm -f $@
	$(call equiv_recipe,$(SYNTH_DIR)/zsw.v,$(EQUIV_DIR)/synth,$(SYNTH_DIR)/run/stages,plain)
	@touch $@

# Layout netlists carry scan, so scan_en is held low and scan_out left out.
equiv-place:  $(EQUIV_DIR)/3_place/pass
equiv-finish: $(EQUIV_DIR)/6_finish/pass

.PRECIOUS: $(EQUIV_DIR)/%/zsw.v
$(EQUIV_DIR)/%/zsw.v: $(LAYOUT_DIR)/%/zsw.odb $(LAYOUT_NETLIST_FILES)
	@mkdir -p $(@D)
	$(call layout_netlist_recipe,$<,$@.new)
	@$(call copy_if_changed,$@.new,$@)

$(EQUIV_DIR)/%/pass: $(EQUIV_DIR)/%/zsw.v $(SYNTH_DIR)/zsw.v $(EQUIV_STAMP)
	@rm -f $@
	$(call equiv_recipe,$<,$(EQUIV_DIR)/$*/proof,$(SYNTH_DIR)/run/stages,scan)
	@touch $@

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

XCHECK_BENCH := tests/xcheck/zsw_xcheck_tb.sv
XCHECK_STAMP := $(call content_stamp,$(XCHECK_DIR)/inputs.sha256,$(RTL_LIST) $(RTL_FILES) $(XCHECK_BENCH) $(SIM_TOOL_FILES),$(SIM_VERSION))

.PHONY: xcheck
xcheck: $(XCHECK_DIR)/pass

$(XCHECK_DIR)/pass: $(XCHECK_STAMP)
	@rm -f $@
	$(call xcheck_recipe,$(RTL_FILES),$(XCHECK_BENCH),$(XCHECK_DIR)/xcheck.log)
	@touch $@

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
include checks/checks.mk
include flow/eco.mk
.PHONY: place route gds handoff
place: layout-place
route: layout-route
gds:   layout-gds
handoff: layout-handoff
else
.PHONY: place route gds handoff layout-ci
place route gds handoff layout-ci:
	@echo "flow/layout.mk is missing, so there is no layout to make" >&2; exit 1
endif

include eco/eco.mk

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

SIGNOFF_CONFIGS := $(wildcard signoff/zsw.toml signoff/zsw_eco.toml)

# SIGNOFF_ARGS=--record writes the main figures into runs/signoff.csv.
SIGNOFF_ARGS    ?=

.PHONY: signoff
# The command's verdicts first, the revisions judged side by side and
# printed in turn, then the project's own checks of what it does not
# judge; every one of them runs even when another fails.
signoff: gds handoff layout-power-sources equiv-finish xcheck eco-layout eco-equiv-finish
	@test -n "$(SIGNOFF_CONFIGS)" || { echo "no sign-off configuration in signoff/" >&2; exit 1; }
	@mkdir -p build/signoff
	@failed=0; pids=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run $$config $(SIGNOFF_ARGS) > build/signoff/$$(basename $$config .toml).txt 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for config in $(SIGNOFF_CONFIGS); do cat build/signoff/$$(basename $$config .toml).txt; done; \
	$(MAKE) --no-print-directory scan-sim CHECK_STAGE=6_finish || failed=1; \
	$(MAKE) --no-print-directory targets CHECK_STAGE=6_finish || failed=1; \
	$(MAKE) --no-print-directory eco-targets-reset || failed=1; \
	$(MAKE) --no-print-directory eco-scan-sim || failed=1; \
	$(MAKE) --no-print-directory eco-count || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

CI_STEPS := ci-function ci-synth ci-layout ci-equiv ci-eco-function ci-eco-synth

# Each step runs even when an earlier one failed, and the count closes the
# log in the form that the CI service reads.
.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "==== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/zsw.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-synth: synth sdc-check equiv xcheck

ci-layout: layout-ci

ci-equiv: equiv-place

# The ECO revision: its patched copy, the locked testbench on it, and the
# synthesis of the copy with its proof and the early sign-off.
ci-eco-function: eco-src
	signoff run signoff/zsw_eco.toml --only lock,design,bench --out build/signoff/ci-eco

ci-eco-synth: eco-synth eco-sdc-check eco-equiv $(BANK_VIEWS)
	signoff run signoff/zsw_eco.toml --early $(ECO_SYNTH_DIR)/zsw.v

# ----------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------

.PHONY: model
model:
	@test -f model/model.mk || { echo "model/model.mk is missing" >&2; exit 1; }
	$(MAKE) -f model/model.mk

# ----------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf build/*
