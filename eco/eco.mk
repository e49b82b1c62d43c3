# ----------------------------------------------------------------------
# eco.mk  Patched sources, synthesis and proof of revision zsw_eco
# ----------------------------------------------------------------------

ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_RTL_LIST  := $(ECO_DIR)/zsw.f

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The copy holds the folders that the testbench and synthesis read, with
# every eco/*.patch applied in name order.
ECO_FOLDERS := rtl tb model
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(sort $(shell find $(ECO_FOLDERS) -type f)) design.json $(ECO_PATCHES) eco/eco.mk
ECO_STAMP   := $(call content_stamp,$(ECO_DIR)/src.sha256,$(ECO_INPUTS),)

.PHONY: eco-src
eco-src: $(ECO_SRC)/copy.done

# Patches must apply exactly, without fuzz. Paths in the copy's
# design.json that lead into the copied folders are moved into it, and
# every other path still names the repository.
$(ECO_SRC)/copy.done: $(ECO_STAMP)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_FOLDERS) design.json $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	    echo "applying $$patch_file"; \
	    patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch_file || exit 1; \
	done
	@jq --arg root $(ECO_SRC) \
	    'walk(if type == "string" and test("^(rtl|tb|model)(/|$$)") then $$root + "/" + . else . end)' \
	    $(ECO_SRC)/design.json > $(ECO_SRC)/design.json.new
	@mv $(ECO_SRC)/design.json.new $(ECO_SRC)/design.json
	@sed -E 's#^([[:space:]]*)rtl/#\1$(ECO_SRC)/rtl/#' $(ECO_SRC)/rtl/zsw.f > $(ECO_RTL_LIST)
	@touch $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

ECO_SYNTH_STAMP := $(call content_stamp,$(ECO_SYNTH_DIR)/inputs.sha256,$(SDC_FILES) $(SYNTH_TOOL_FILES),$(SYNTH_VERSION))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/zsw.v

# Same recipe as the base, on the patched list. The counts of both
# netlists close the log. Their difference is not the ECO's cell count,
# because the whole design is synthesized again and logic elsewhere
# comes out differently too.
$(ECO_SYNTH_DIR)/synth.done: $(ECO_SRC)/copy.done $(ECO_SYNTH_STAMP)
	@rm -rf $(ECO_SYNTH_DIR)/run && mkdir -p $(ECO_SYNTH_DIR)/run
	@$(call synth_recipe,$(ECO_RTL_LIST),$(SYNTH_SDC),$(ECO_SYNTH_DIR)/run)
	@$(call copy_if_changed,$(ECO_SYNTH_DIR)/run/zsw.v,$(ECO_SYNTH_DIR)/zsw.v)
	@cat $(ECO_SYNTH_DIR)/run/cells_by_module.txt
	@for netlist in $(SYNTH_DIR)/zsw.v $(ECO_SYNTH_DIR)/zsw.v; do \
	    test -f $$netlist || continue; \
	    cells=$$(grep -c -E '^[[:space:]]*sky130_' $$netlist); \
	    registers=$$(grep -c -E '^[[:space:]]*sky130_fd_sc_hd__(s?e?df|dl[rx])' $$netlist); \
	    printf '%-24s %7d cells %7d registers\n' $$netlist $$cells $$registers; \
	done
	@touch $@

$(ECO_SYNTH_DIR)/zsw.v: $(ECO_SYNTH_DIR)/synth.done ;

.PHONY: eco-sdc-check
eco-sdc-check: $(foreach mode,$(SDC_MODES),$(ECO_SYNTH_DIR)/sdc_$(mode).rpt)

$(ECO_SYNTH_DIR)/sdc_%.rpt: $(ECO_SYNTH_DIR)/zsw.v $(SDC_STAMP)
	NETLIST=$< SDC=constraints/zsw_$*.sdc REPORT=$@.new openroad -no_init -exit constraints/check.tcl \
	    > $(ECO_SYNTH_DIR)/sdc_$*.log 2>&1 || { cat $@.new 2>/dev/null; tail -20 $(ECO_SYNTH_DIR)/sdc_$*.log; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------
# Equivalence with the patched RTL
# ----------------------------------------------------------------------

ECO_EQUIV_STAMP := $(call content_stamp,$(ECO_EQUIV_DIR)/inputs.sha256,$(EQUIV_TOOL_FILES),$(EQUIV_VERSION) $(SYNTH_VERSION))

.PHONY: eco-equiv eco-equiv-finish
eco-equiv: $(ECO_EQUIV_DIR)/synth/pass

$(ECO_EQUIV_DIR)/synth/pass: $(ECO_SYNTH_DIR)/zsw.v $(ECO_SRC)/copy.done $(ECO_EQUIV_STAMP)
	@rm -f $@
	RTL_LIST=$(ECO_RTL_LIST) $(call equiv_recipe,$(ECO_SYNTH_DIR)/zsw.v,$(ECO_EQUIV_DIR)/synth,$(ECO_SYNTH_DIR)/run/stages,plain)
	@touch $@

# The final database of the ECO carries scan, as the base does.
eco-equiv-finish: $(ECO_EQUIV_DIR)/6_finish/pass

$(ECO_EQUIV_DIR)/6_finish/zsw.v: $(ECO_LAYOUT_DIR)/6_finish/zsw.odb $(LAYOUT_NETLIST_FILES)
	@mkdir -p $(@D)
	$(call layout_netlist_recipe,$<,$@.new)
	@$(call copy_if_changed,$@.new,$@)

$(ECO_EQUIV_DIR)/6_finish/pass: $(ECO_EQUIV_DIR)/6_finish/zsw.v $(ECO_SYNTH_DIR)/zsw.v $(ECO_SRC)/copy.done $(ECO_EQUIV_STAMP)
	@rm -f $@
	RTL_LIST=$(ECO_RTL_LIST) $(call equiv_recipe,$<,$(ECO_EQUIV_DIR)/6_finish/proof,$(ECO_SYNTH_DIR)/run/stages,scan)
	@touch $@

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

signoff: eco-equiv
