# ----------------------------------------------------------------------
# tools.mk  Team tools, their options and recipes for the ZSW build
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

SYNTH       := gatesyn
PNR         := laypnr
SIM         := poppy
EQUIV       := eqcheck

SYNTH_VERSION  = $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION    = $(shell $(PNR) -version 2>/dev/null)
SIM_VERSION    = $(shell $(SIM) --version 2>/dev/null)
EQUIV_VERSION  = $(shell $(EQUIV) --version 2>/dev/null)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_TOOL_FILES := tools/tools.mk tools/synth.tcl tools/module_cells.tcl

# $(call synth_recipe,FILE_LIST,SDC,RUN_DIR): netlist, stages and reports
# in RUN_DIR, then a second, hierarchical run for cells by module
define synth_recipe
start=$$(date +%s); \
$(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }; \
echo "synthesis: $$(( $$(date +%s) - start )) s" > $(3)/time.txt; \
$(SYNTH) tools/synth.tcl $(1) $(2) $(3) modules > $(3)/modules.log 2>&1 || { tail -30 $(3)/modules.log; exit 1; }; \
tclsh tools/module_cells.tcl $(3)/cells_by_module.rpt > $(3)/cells_by_module.txt || exit 1; \
grep -h 'FLOW-040' $(3)/synth.log; cat $(3)/time.txt
endef

# ----------------------------------------------------------------------
# Layout netlists
# ----------------------------------------------------------------------

LAYOUT_NETLIST_FILES := tools/eqcheck/netlist.tcl

# $(call layout_netlist_recipe,ODB,NETLIST)
define layout_netlist_recipe
ODB=$(1) NETLIST=$(2) $(PNR) -no_init -exit tools/eqcheck/netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQUIV_DIR        := build/eqcheck
EQUIV_TOOL_FILES := tools/tools.mk tools/eqcheck/run.sh tools/eqcheck/zsw.yaml.in tools/eqcheck/drop_port.tcl

# $(call equiv_recipe,NETLIST,OUT_DIR,STAGES_DIR,plain|scan)
define equiv_recipe
tools/eqcheck/run.sh $(1) $(2) $(3) $(4)
endef

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

SIM_KIT      := $(PDK_ROOT)/sky130A/libs.ref
SIM_MODELS   := $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                $(SIM_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_TOOL_FILES := tools/tools.mk

# $(call xcheck_recipe,RTL_FILES,BENCH,LOG): exits 1 on an $error
define xcheck_recipe
$(SIM) sim -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -v ,$(SIM_MODELS)) $(1) $(2) \
    --top zsw_xcheck_tb --seed 1 > $(3) 2>&1 || { grep -E 'ERROR|error|FAIL' $(3) | head -20; exit 1; }
grep -h 'XCHECK PASS' $(3)
endef

# ----------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------

# The layout scripts source this file once a stage has opened its database.
LAYOUT_TOOL_OPTIONS := $(CURDIR)/tools/pnr/options.tcl
export LAYOUT_TOOL_OPTIONS
PNR_TOOL_FILES := tools/tools.mk tools/pnr/options.tcl
include $(dir $(lastword $(MAKEFILE_LIST)))scan.mk
