# ----------------------------------------------------------------------
# route.tcl  Detailed route and fill of the ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/regions.tcl
source $flow_dir/lib/antenna.tcl
set_thread_count $threads
set ::clock_tree_built 1
open_stage 5_1_global {slow fast}
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set out $layout_dir/5_2_route
file mkdir $out

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

read_guides $layout_dir/5_1_global/$design.guide
detailed_route -output_drc $out/drc.rpt -verbose 1

set antenna_fixes [buffer_antenna_gates]
if {$antenna_fixes} {
    connect_supplies
    set_placement_padding -masters $padded_cells -left 1 -right 1
    detailed_placement
    check_cell_placement
    detailed_route -output_drc $out/drc.rpt -verbose 1
}
puts "route  $antenna_fixes gates buffered against antennas"

# ----------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------

filler_placement $fill_cells
connect_supplies
set antenna_nets [check_antennas]
check_supplies
puts "route  antenna nets $antenna_nets"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage 5_2_route
