# ----------------------------------------------------------------------
# scan.mk  Simulator recipe of the scan shift check
# ----------------------------------------------------------------------

# $(call scan_sim_recipe,NETLIST,BENCH,PLUSARGS,LOG): exits 1 on a
# $fatal. Sequential cells take one time unit from clock to output and
# every other cell none, so a chain shifts one bit per edge whatever the
# depth of the clock tree behind each flop.
define scan_sim_recipe
$(SIM) sim -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify --threads 8 --build-threads 8 \
    $(addprefix -v ,$(SIM_MODELS)) $(1) $(2) --top zsw_scan_tb --seed 1 $(3) > $(4) 2>&1 \
    || { grep -h -E '^SCAN|FATAL|error' $(4) | head -30; exit 1; }
grep -h '^SCAN' $(4); grep -q '^SCAN PASS' $(4)
endef
