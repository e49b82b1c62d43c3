# ----------------------------------------------------------------------
# finish.tcl  Hand-off netlist, parasitics, SDC and LEF of ZSW
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
set ::clock_tree_built 1
open_stage 5_2_route {slow fast}
set_propagated_clock [all_clocks]

set out $layout_dir/6_finish
file mkdir $out

# ----------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_utilization

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

write_verilog -remove_cells [concat $fill_cells $decap_cells [list $tap_cell]] $out/$design.v
write_sdc $out/$design.sdc
write_abstract_lef -bloat_occupied_layers $out/$design.lef

save_stage 6_finish
