# ----------------------------------------------------------------------
# route.tcl  Detailed route and fill of the ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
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

# Nets that detailed routing left over an antenna ratio get diodes and
# are routed again.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
    check_cell_placement
    detailed_route -output_drc $out/drc.rpt -verbose 1
}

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
