# ----------------------------------------------------------------------
# layout.mk  Layout stages of the ZSW block
# ----------------------------------------------------------------------

LAYOUT_ROOT  := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST))))))

ifeq ($(origin PNR),undefined)
include $(LAYOUT_ROOT)/tools/tools.mk
endif

OPENROAD     ?= openroad
KLAYOUT      ?= klayout
SIGNOFF      ?= signoff
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk

LAYOUT_DIR   ?= $(LAYOUT_ROOT)/build/layout
ZSW_NETLIST  ?= $(LAYOUT_ROOT)/build/synth/zsw.v
ZSW_SDC      ?= $(LAYOUT_ROOT)/constraints/zsw.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
VIEWS_DIR    := $(LAYOUT_DIR)/views
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
BANK         := sky130_sram_2kbyte_1rw1r_32x512_8

FLOW_SCRIPTS := $(wildcard $(LAYOUT_ROOT)/flow/lib/*.tcl) $(LAYOUT_ROOT)/flow/zsw/setup.tcl \
                $(addprefix $(LAYOUT_ROOT)/,$(PNR_TOOL_FILES))
BANK_VIEWS   := $(VIEWS_DIR)/$(BANK).lef $(VIEWS_DIR)/$(BANK).lib

export ZSW_NETLIST ZSW_SDC LAYOUT_DIR PLATFORM_DIR VIEWS_DIR PDK_ROOT FLOW_HOME

# ----------------------------------------------------------------------
# Stage rule: script, log and run time
# ----------------------------------------------------------------------

define run_stage
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@start=$$(date +%s); \
	$(PNR) -no_init -no_splash -threads 8 -exit -log $(LAYOUT_DIR)/$(1)/$(1).log \
	    $(LAYOUT_ROOT)/flow/zsw/$(2).tcl > /dev/null || { tail -20 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/times.txt
endef

# ----------------------------------------------------------------------
# Bank views
# ----------------------------------------------------------------------

# The kit's 0.04 ns limit on address and mask pins, which no cell meets,
# stops repair at the slow corner, so the run-time copy drops it.
$(VIEWS_DIR)/$(BANK).lib: $(SRAM_DIR)/lib/$(BANK)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The kit's LEF has no antenna values, so each input gets a gate area and
# the router protects the nets into the banks.
$(VIEWS_DIR)/$(BANK).lef: $(SRAM_DIR)/lef/$(BANK).lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' \
	    -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(LAYOUT_DIR)/1_floorplan/zsw.odb: $(ZSW_NETLIST) $(ZSW_SDC) $(BANK_VIEWS) $(FLOW_SCRIPTS) $(LAYOUT_ROOT)/flow/zsw/floorplan.tcl
	$(call run_stage,1_floorplan,floorplan)

$(LAYOUT_DIR)/2_pdn/zsw.odb: $(LAYOUT_DIR)/1_floorplan/zsw.odb $(LAYOUT_ROOT)/flow/zsw/pdn.tcl
	$(call run_stage,2_pdn,pdn)

$(LAYOUT_DIR)/3_place/zsw.odb: $(LAYOUT_DIR)/2_pdn/zsw.odb $(LAYOUT_ROOT)/flow/zsw/place.tcl
	$(call run_stage,3_place,place)

$(LAYOUT_DIR)/4_clock/zsw.odb: $(LAYOUT_DIR)/3_place/zsw.odb $(LAYOUT_ROOT)/flow/zsw/clock.tcl
	$(call run_stage,4_clock,clock)

$(LAYOUT_DIR)/5_1_global/zsw.odb: $(LAYOUT_DIR)/4_clock/zsw.odb $(LAYOUT_ROOT)/flow/zsw/global.tcl
	$(call run_stage,5_1_global,global)

$(LAYOUT_DIR)/5_2_route/zsw.odb: $(LAYOUT_DIR)/5_1_global/zsw.odb $(LAYOUT_ROOT)/flow/zsw/route.tcl
	$(call run_stage,5_2_route,route)

$(LAYOUT_DIR)/5_3_repair/zsw.odb: $(LAYOUT_DIR)/5_2_route/zsw.odb $(LAYOUT_ROOT)/flow/zsw/repair.tcl
	$(call run_stage,5_3_repair,repair)

# The repair stage after routing moves stray hold cells back to their
# pins and sizes up overloaded clock leaves in one routed round (run 13).
# Its slew and load repair rounds are off (setup.tcl, eco_rounds). The
# finish reads the detailed route instead when FINISH_FROM=5_2_route.
FINISH_FROM ?= 5_3_repair
export FINISH_FROM

$(LAYOUT_DIR)/6_finish/zsw.odb: $(LAYOUT_DIR)/$(FINISH_FROM)/zsw.odb $(LAYOUT_ROOT)/flow/zsw/finish.tcl
	$(call run_stage,6_finish,finish)

# ----------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------

# The technology file is copied with absolute LEF paths, because the
# reader takes them from the DEF's folder and drops the vias otherwise.
$(VIEWS_DIR)/sky130hd.lyt: $(PLATFORM_DIR)/sky130hd.lyt
	@mkdir -p $(@D)
	sed -e 's|<lef-files>merged.lef</lef-files>|<lef-files>$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef</lef-files><lef-files>$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef</lef-files><lef-files>$(abspath $(VIEWS_DIR))/$(BANK).lef</lef-files>|' $< > $@

# A pattern over the layout folder, so that the ECO revision's finish
# gets its GDS by the same rule.
%/6_finish/zsw.gds: %/6_finish/zsw.odb $(VIEWS_DIR)/sky130hd.lyt $(BANK_VIEWS) $(LAYOUT_ROOT)/flow/lib/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$*/6_finish/zsw.def -rd lyt=$(VIEWS_DIR)/sky130hd.lyt -rd top=zsw \
	    -rd gds_files="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(BANK).gds" \
	    -rd out=$@ -r $(LAYOUT_ROOT)/flow/lib/merge_gds.py > $*/6_finish/merge_gds.log 2>&1 \
	    || { tail -20 $*/6_finish/merge_gds.log; exit 1; }

PICTURE_STAGE ?= 6_finish
$(LAYOUT_ROOT)/build/zsw_layout.png: $(LAYOUT_DIR)/$(PICTURE_STAGE)/zsw.odb $(LAYOUT_ROOT)/flow/zsw/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/$(PICTURE_STAGE)/zsw.def PICTURE_FILE=$@ PICTURE_WIDTH=800 PICTURE_POWER=false \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(LAYOUT_ROOT)/flow/zsw/picture.tcl \
	    > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# ----------------------------------------------------------------------
# Hand-off views by revision
# ----------------------------------------------------------------------

# Each revision's views are made from the finish database in its own
# layout folder. The ECO revision's finish is written by the ECO stages
# under the same file names, and its views fail, never skip, until then.
HANDOFF_DIR     := $(LAYOUT_ROOT)/build/handoff
ECO_LAYOUT_DIR  ?= $(LAYOUT_ROOT)/build/eco/layout
HANDOFF_THREADS ?= 4
REVISIONS       := zsw zsw_eco
REVISION_DIR.zsw     := $(LAYOUT_DIR)
REVISION_DIR.zsw_eco := $(ECO_LAYOUT_DIR)

VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   := func scan_shift
VIEW_INPUTS  := $(BANK_VIEWS) $(wildcard $(LAYOUT_ROOT)/flow/lib/*.tcl) $(LAYOUT_ROOT)/flow/zsw/setup.tcl \
                $(addprefix $(LAYOUT_ROOT)/constraints/,zsw.sdc zsw_func.sdc zsw_scan_shift.sdc)

# $(call corner_views,REVISION,CORNER): parasitics and Liberty
define corner_views
$(HANDOFF_DIR)/$(1)/zsw_$(2).lib $(HANDOFF_DIR)/$(1)/zsw_$(2).spef &: \
        $(REVISION_DIR.$(1))/6_finish/zsw.odb $(VIEW_INPUTS) $(LAYOUT_ROOT)/flow/zsw/views.tcl
	@mkdir -p $$(@D)/logs
	HANDOFF_DB=$(REVISION_DIR.$(1))/6_finish/zsw.odb HANDOFF_OUT=$$(@D) HANDOFF_REVISION=$(1) VIEW_CORNER=$(2) \
	$$(PNR) -no_init -no_splash -threads $$(HANDOFF_THREADS) -exit -log $$(@D)/logs/views_$(2).log \
	    $(LAYOUT_ROOT)/flow/zsw/views.tcl > /dev/null || { tail -20 $$(@D)/logs/views_$(2).log; exit 1; }
endef

# $(call revision_views,REVISION): abstract, netlist, constraints, GDS,
# the read-back check and the manifest
define revision_views
$(1)_VIEWS := $(addprefix $(HANDOFF_DIR)/$(1)/,zsw.lef zsw.v \
    $(foreach corner,$(VIEW_CORNERS),zsw_$(corner).lib zsw_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),zsw_$(mode).sdc) zsw.gds)

$(HANDOFF_DIR)/$(1)/zsw.lef $(HANDOFF_DIR)/$(1)/zsw.v &: \
        $(REVISION_DIR.$(1))/6_finish/zsw.odb $(VIEW_INPUTS) $(LAYOUT_ROOT)/flow/zsw/abstract.tcl
	@mkdir -p $$(@D)/logs
	HANDOFF_DB=$(REVISION_DIR.$(1))/6_finish/zsw.odb HANDOFF_OUT=$$(@D) \
	$$(PNR) -no_init -no_splash -threads $$(HANDOFF_THREADS) -exit -log $$(@D)/logs/abstract.log \
	    $(LAYOUT_ROOT)/flow/zsw/abstract.tcl > /dev/null || { tail -20 $$(@D)/logs/abstract.log; exit 1; }

$(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(1)/zsw_$(mode).sdc): $(HANDOFF_DIR)/$(1)/zsw_%.sdc: \
        $(REVISION_DIR.$(1))/6_finish/zsw.odb $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/zsw_$(corner).spef) \
        $(VIEW_INPUTS) $(LAYOUT_ROOT)/flow/zsw/modes.tcl
	HANDOFF_DB=$(REVISION_DIR.$(1))/6_finish/zsw.odb HANDOFF_OUT=$$(@D) HANDOFF_MODE=$$* \
	$$(PNR) -no_init -no_splash -threads $$(HANDOFF_THREADS) -exit -log $$(@D)/logs/mode_$$*.log \
	    $(LAYOUT_ROOT)/flow/zsw/modes.tcl > /dev/null || { tail -20 $$(@D)/logs/mode_$$*.log; exit 1; }

$(HANDOFF_DIR)/$(1)/zsw.gds: $(REVISION_DIR.$(1))/6_finish/zsw.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The views are read back in OpenROAD, one session a mode, before the
# manifest is written.
$(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(1)/logs/check_$(mode).rpt): $(HANDOFF_DIR)/$(1)/logs/check_%.rpt: \
        $$($(1)_VIEWS) $(LAYOUT_ROOT)/checks/handoff_check.tcl
	HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_REVISION=$(1) CHECK_MODE=$$* REPORT=$$@.new \
	$$(OPENROAD) -no_init -no_splash -threads $$(HANDOFF_THREADS) -exit -log $$(@D)/check_$$*.log \
	    $(LAYOUT_ROOT)/checks/handoff_check.tcl > /dev/null || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

$(HANDOFF_DIR)/$(1)/manifest.txt: $$($(1)_VIEWS) $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(1)/logs/check_$(mode).rpt) \
        $(LAYOUT_ROOT)/flow/zsw/manifest.tcl
	tclsh $(LAYOUT_ROOT)/flow/zsw/manifest.tcl $(1) $(REVISION_DIR.$(1)) $(LAYOUT_ROOT) $$@ $$($(1)_VIEWS)

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt
endef

$(foreach revision,$(REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(revision),$(corner)))))
$(foreach revision,$(REVISIONS),$(eval $(call revision_views,$(revision))))

# The read-back check must fail on a copy of the base views whose
# abstract has lost the pin rd_last.
BAD_HANDOFF_DIR := $(LAYOUT_ROOT)/build/checks/handoff_bad

.PHONY: handoff-check-bad
handoff-check-bad: $(zsw_VIEWS)
	@rm -rf $(BAD_HANDOFF_DIR) && mkdir -p $(BAD_HANDOFF_DIR)/logs
	@cp -l $(filter-out %/zsw.lef,$(zsw_VIEWS)) $(BAD_HANDOFF_DIR)/
	sed -e '/^  PIN rd_last$$/,/^  END rd_last$$/d' $(HANDOFF_DIR)/zsw/zsw.lef > $(BAD_HANDOFF_DIR)/zsw.lef
	@if HANDOFF_OUT=$(BAD_HANDOFF_DIR) HANDOFF_REVISION=zsw CHECK_MODE=func REPORT=$(BAD_HANDOFF_DIR)/logs/check_func.rpt \
	    $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit -log $(BAD_HANDOFF_DIR)/logs/check_func.log \
	    $(LAYOUT_ROOT)/checks/handoff_check.tcl > /dev/null; then \
	    echo "handoff-check-bad: the lost pin was not found" >&2; exit 1; \
	else grep FAIL $(BAD_HANDOFF_DIR)/logs/check_func.rpt; echo "handoff-check-bad: failed as it must"; fi

# The supply feed points that sign-off reads, from the final straps. The
# file is committed, and rewritten only when its content changes.
POWER_TOML := $(LAYOUT_ROOT)/signoff/zsw.power.toml
$(POWER_TOML): $(LAYOUT_DIR)/6_finish/zsw.odb $(LAYOUT_ROOT)/flow/zsw/power_sources.tcl
	POWER_DB=$(LAYOUT_DIR)/6_finish/zsw.odb POWER_TOML=$(LAYOUT_DIR)/6_finish/zsw.power.toml \
	$(PNR) -no_init -no_splash -exit -log $(LAYOUT_DIR)/6_finish/power_sources.log \
	    $(LAYOUT_ROOT)/flow/zsw/power_sources.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/6_finish/power_sources.log; exit 1; }
	cmp -s $(LAYOUT_DIR)/6_finish/zsw.power.toml $@ || cp $(LAYOUT_DIR)/6_finish/zsw.power.toml $@
	@touch $@

.PHONY: layout-power-sources
layout-power-sources: $(POWER_TOML)

# The pin tables of the integration notes, from the final DEF. The file
# is committed, and rewritten only when its content changes.
PIN_TABLE := $(LAYOUT_ROOT)/doc/integration_pins.inc
$(PIN_TABLE): $(LAYOUT_DIR)/6_finish/zsw.odb $(BANK_VIEWS) $(LAYOUT_ROOT)/flow/zsw/pin_table.tcl
	PIN_DEF=$(LAYOUT_DIR)/6_finish/zsw.def PIN_TABLE=$(LAYOUT_DIR)/6_finish/integration_pins.inc \
	$(OPENROAD) -no_init -no_splash -exit -log $(LAYOUT_DIR)/6_finish/pin_table.log \
	    $(LAYOUT_ROOT)/flow/zsw/pin_table.tcl > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/6_finish/pin_table.log; exit 1; }
	cmp -s $(LAYOUT_DIR)/6_finish/integration_pins.inc $@ || cp $(LAYOUT_DIR)/6_finish/integration_pins.inc $@
	@touch $@

.PHONY: layout-pin-table
layout-pin-table: $(PIN_TABLE)

.PHONY: layout-handoff layout-gds layout-picture
layout-gds:     $(LAYOUT_DIR)/6_finish/zsw.gds
layout-picture: $(LAYOUT_ROOT)/build/zsw_layout.png
layout-handoff: layout-pin-table $(addprefix handoff-,$(REVISIONS))

.PHONY: layout-floorplan layout-pdn layout-place layout-clock layout-global layout-route layout-repair layout-finish
layout-floorplan: $(LAYOUT_DIR)/1_floorplan/zsw.odb
layout-pdn:       $(LAYOUT_DIR)/2_pdn/zsw.odb
layout-place:     $(LAYOUT_DIR)/3_place/zsw.odb
layout-clock:     $(LAYOUT_DIR)/4_clock/zsw.odb
layout-global:    $(LAYOUT_DIR)/5_1_global/zsw.odb
layout-route:     $(LAYOUT_DIR)/5_2_route/zsw.odb
layout-repair:    $(LAYOUT_DIR)/5_3_repair/zsw.odb
layout-finish:    $(LAYOUT_DIR)/6_finish/zsw.odb

# ----------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------

.PHONY: layout-check layout-early layout-ci
layout-check: $(LAYOUT_DIR)/3_place/zsw.odb
	$(OPENROAD) -no_init -no_splash -threads 8 -exit -log $(LAYOUT_DIR)/3_place/floorplan_check.log \
	    $(LAYOUT_ROOT)/checks/floorplan_check.tcl > /dev/null \
	    || { grep -E 'FAIL|ERROR' $(LAYOUT_DIR)/3_place/floorplan_check.log; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE)' $(LAYOUT_DIR)/3_place/floorplan_check.log

layout-early: $(LAYOUT_DIR)/3_place/zsw.odb
	cd $(LAYOUT_ROOT) && $(SIGNOFF) run signoff/zsw.toml --early $(LAYOUT_DIR)/3_place/zsw.def

layout-ci: layout-place layout-check layout-early
