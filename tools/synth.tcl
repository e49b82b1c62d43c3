# ----------------------------------------------------------------------
# synth.tcl  Synthesis script of the ZSW block for gatesyn
# ----------------------------------------------------------------------
# gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR [modules], from the
# repository root. The word modules gives a second, hierarchical run that
# only counts cells by module.

lassign $argv file_list sdc_file out_dir count_only
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set kit       $::env(PDK_ROOT)/sky130A/libs.ref
set slow_lib  $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib  $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

set_thread_count 8

# The first library sets the units, so the bank's view comes last.
read_liberty $slow_lib
read_liberty $sram_lib

read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Scan flip-flops are placed by the scan swap after the floorplan, delay
# cells by hold repair, and the rest would break placement or structure.
set_dont_use {
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__ebufn*
    sky130_fd_sc_hd__einv*
}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Every register of the RTL keeps its own flip-flop, under its own name and
# polarity, so that the sign-off RTL check and the equivalence checker can
# pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set sources {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_channel

read_rtl -top zsw {*}$sources
if {$count_only eq "modules"} {
    set_keep_hierarchy -all
}
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

if {$count_only eq "modules"} {
    synthesize
    report_cell_usage > $out_dir/cells_by_module.rpt
    exit 0
}

synthesize -stages $out_dir/stages -removed $out_dir/removed_registers.txt

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

report_results                 > $out_dir/results.rpt
report_cell_usage              > $out_dir/cell_usage.rpt
report_checks -path_count 20   > $out_dir/timing.rpt
report_estimate                > $out_dir/estimate.rpt
report_self_check              > $out_dir/self_check.rpt
write_netlist $out_dir/zsw.v
