# ----------------------------------------------------------------------
# eco.mk  Header-flag ECO on the base's routed database
# ----------------------------------------------------------------------

# The ECO's folders are named from the repository root, as the patched
# synthesis names them, so that both files share their targets.
ECO_LAYOUT_DIR   ?= build/eco/layout
ECO_NETLIST      ?= build/eco/synth/zsw.v
ECO_BASE_DIR     ?= $(LAYOUT_DIR)
ECO_BASE_DB      := $(ECO_BASE_DIR)/6_finish/zsw.odb
ECO_BASE_DEF     := $(ECO_BASE_DIR)/6_finish/zsw.def
ECO_BASE_CHAINS  := $(ECO_BASE_DIR)/3_place/scan_chains.txt
ECO_BASE_NETLIST ?= $(ZSW_NETLIST)
ECO_CHAINS       := $(ECO_LAYOUT_DIR)/3_stitch/scan_chains.txt

ECO_SCRIPTS      := $(LAYOUT_ROOT)/flow/eco/setup.tcl $(LAYOUT_ROOT)/flow/eco/cones.tcl $(FLOW_SCRIPTS) $(BANK_VIEWS)

export ECO_LAYOUT_DIR ECO_BASE_DB ECO_BASE_CHAINS

# ----------------------------------------------------------------------
# Stage rule
# ----------------------------------------------------------------------

# $(call run_eco_stage,STAGE,SCRIPT[,LOG]): LOG names the log when a
# second script works on the same stage.
define run_eco_stage
	@mkdir -p $(ECO_LAYOUT_DIR)/$(1)
	@start=$$(date +%s); \
	$(PNR) -no_init -no_splash -threads 8 -exit -log $(ECO_LAYOUT_DIR)/$(1)/$(or $(3),$(1)).log \
	    $(LAYOUT_ROOT)/flow/eco/$(2).tcl > /dev/null || { tail -20 $(ECO_LAYOUT_DIR)/$(1)/$(or $(3),$(1)).log; exit 1; }; \
	echo "$(or $(3),$(1)) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LAYOUT_DIR)/times.txt
endef

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(ECO_LAYOUT_DIR)/1_patch/base.connections: $(ECO_BASE_NETLIST) $(LAYOUT_ROOT)/flow/eco/connections.tcl $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	CONNECTIONS_NETLIST=$< CONNECTIONS_FILE=$@.new $(PNR) -no_init -no_splash -exit -log $(@D)/base_connections.log \
	    $(LAYOUT_ROOT)/flow/eco/connections.tcl > /dev/null || { tail -20 $(@D)/base_connections.log; exit 1; }
	@mv $@.new $@

$(ECO_LAYOUT_DIR)/1_patch/patched.connections: $(ECO_NETLIST) $(LAYOUT_ROOT)/flow/eco/connections.tcl $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	CONNECTIONS_NETLIST=$< CONNECTIONS_FILE=$@.new $(PNR) -no_init -no_splash -exit -log $(@D)/patched_connections.log \
	    $(LAYOUT_ROOT)/flow/eco/connections.tcl > /dev/null || { tail -20 $(@D)/patched_connections.log; exit 1; }
	@mv $@.new $@

$(ECO_LAYOUT_DIR)/1_patch/zsw.odb: $(ECO_BASE_DB) $(ECO_LAYOUT_DIR)/1_patch/base.connections \
                                   $(ECO_LAYOUT_DIR)/1_patch/patched.connections $(LAYOUT_ROOT)/flow/eco/patch.tcl $(ECO_SCRIPTS)
	$(call run_eco_stage,1_patch,patch)

$(ECO_LAYOUT_DIR)/2_place/zsw.odb: $(ECO_LAYOUT_DIR)/1_patch/zsw.odb $(LAYOUT_ROOT)/flow/eco/place.tcl
	$(call run_eco_stage,2_place,place)

$(ECO_LAYOUT_DIR)/3_stitch/zsw.odb: $(ECO_LAYOUT_DIR)/2_place/zsw.odb $(ECO_BASE_CHAINS) $(LAYOUT_ROOT)/flow/eco/stitch.tcl
	$(call run_eco_stage,3_stitch,stitch)

$(ECO_CHAINS): $(ECO_LAYOUT_DIR)/3_stitch/zsw.odb ;

# The hold script opens the finished stage with the fast corner alone, as
# sign-off times it, and writes it again only where it repairs hold.
$(ECO_LAYOUT_DIR)/6_finish/zsw.odb: $(ECO_LAYOUT_DIR)/3_stitch/zsw.odb $(LAYOUT_ROOT)/flow/eco/route.tcl \
                                    $(LAYOUT_ROOT)/flow/eco/hold.tcl
	$(call run_eco_stage,6_finish,route)
	$(call run_eco_stage,6_finish,hold,6_hold)

$(ECO_LAYOUT_DIR)/6_finish/zsw.def: $(ECO_LAYOUT_DIR)/6_finish/zsw.odb ;

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

$(ECO_LAYOUT_DIR)/6_finish/zsw.gds: $(ECO_LAYOUT_DIR)/6_finish/zsw.odb $(VIEWS_DIR)/sky130hd.lyt $(LAYOUT_ROOT)/flow/lib/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$(ECO_LAYOUT_DIR)/6_finish/zsw.def -rd lyt=$(VIEWS_DIR)/sky130hd.lyt -rd top=zsw \
	    -rd gds_files="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(BANK).gds" \
	    -rd out=$@ -r $(LAYOUT_ROOT)/flow/lib/merge_gds.py > $(ECO_LAYOUT_DIR)/6_finish/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_DIR)/6_finish/merge_gds.log; exit 1; }

.PHONY: eco-patch eco-place eco-stitch eco-route eco-gds eco-layout
eco-patch:  $(ECO_LAYOUT_DIR)/1_patch/zsw.odb
eco-place:  $(ECO_LAYOUT_DIR)/2_place/zsw.odb
eco-stitch: $(ECO_LAYOUT_DIR)/3_stitch/zsw.odb
eco-route:  $(ECO_LAYOUT_DIR)/6_finish/zsw.odb
eco-gds:    $(ECO_LAYOUT_DIR)/6_finish/zsw.gds
eco-layout: eco-gds eco-frozen

# ----------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------

# The table names the cells that the ECO removed and the flops it added,
# so it is written from the stage reports, committed, and rewritten only
# when its content changes. Its start is named from the repository root.
ECO_FROZEN_TOML  := $(LAYOUT_ROOT)/signoff/zsw_eco.frozen.toml
ECO_FROZEN_START ?= $(patsubst $(CURDIR)/%,%,$(ECO_BASE_DEF))

.PHONY: eco-frozen
eco-frozen: $(ECO_LAYOUT_DIR)/6_finish/zsw.odb $(LAYOUT_ROOT)/flow/eco/frozen.tcl
	tclsh $(LAYOUT_ROOT)/flow/eco/frozen.tcl $(ECO_LAYOUT_DIR) $(ECO_FROZEN_START) $(ECO_FROZEN_TOML)

# ----------------------------------------------------------------------
# Cells added and moved
# ----------------------------------------------------------------------

ECO_COUNT_DIR := $(LAYOUT_ROOT)/build/checks/eco_count

.PHONY: eco-count eco-count-bad
eco-count: $(ECO_LAYOUT_DIR)/6_finish/zsw.def
	@test -f $(ECO_BASE_DEF) || { echo "eco-count: $(ECO_BASE_DEF) is missing" >&2; exit 1; }
	tclsh $(LAYOUT_ROOT)/checks/eco_count.tcl $(ECO_BASE_DEF) $(ECO_LAYOUT_DIR)/6_finish/zsw.def

# Each bad copy must fail the count: one with 151 buffers added, one with
# 301 cells of the base moved by a site.
eco-count-bad: $(ECO_LAYOUT_DIR)/6_finish/zsw.def
	@mkdir -p $(ECO_COUNT_DIR)
	@for kind in added moved; do \
	    tclsh $(LAYOUT_ROOT)/tests/cases/eco_count_bad.tcl $$kind $(ECO_BASE_DEF) $(ECO_LAYOUT_DIR)/6_finish/zsw.def \
	        $(ECO_COUNT_DIR)/bad_$$kind.def || exit 1; \
	    if tclsh $(LAYOUT_ROOT)/checks/eco_count.tcl $(ECO_BASE_DEF) $(ECO_COUNT_DIR)/bad_$$kind.def; then \
	        echo "eco-count-bad: the copy with cells $$kind passed" >&2; exit 1; \
	    else echo "eco-count-bad: the copy with cells $$kind failed as it must"; fi; \
	done

# ----------------------------------------------------------------------
# Reset of clk alone
# ----------------------------------------------------------------------

# The ECO routes every signal net again, the reset tree's among them, so
# the reset delay of clk alone is timed on its own finished layout, and
# the bad copy shows that timing failing on the ECO's database.
ECO_CHECK_DIR := $(LAYOUT_ROOT)/build/checks/eco_6_finish

.PHONY: eco-targets-reset eco-targets-reset-bad
# The base's layout folder stays named, since the views lie there.
ECO_CHECK_FILES := CHECK_DB=$(abspath $(ECO_LAYOUT_DIR))/6_finish/zsw.odb \
                   CHECK_DEF=$(abspath $(ECO_LAYOUT_DIR))/6_finish/zsw.def CHECK_DIR=$(ECO_CHECK_DIR)

eco-targets-reset: $(ECO_LAYOUT_DIR)/6_finish/zsw.def
	$(MAKE) --no-print-directory targets CHECK_RESET_ONLY=1 $(ECO_CHECK_FILES)

eco-targets-reset-bad: $(ECO_LAYOUT_DIR)/6_finish/zsw.odb
	$(MAKE) --no-print-directory targets-reset-bad CHECK_RESET_ONLY=1 $(ECO_CHECK_FILES)

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# The proof of the final database against the patched RTL is
# eco-equiv-finish, beside the patched synthesis.
.PHONY: eco-scan-sim
eco-scan-sim: $(ECO_LAYOUT_DIR)/6_finish/zsw.odb $(ECO_CHAINS)
	$(MAKE) --no-print-directory scan-sim LAYOUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) CHECK_STAGE=6_finish \
	    SCAN_CHAINS=$(abspath $(ECO_CHAINS)) CHECK_DIR=$(LAYOUT_ROOT)/build/checks/eco_6_finish
