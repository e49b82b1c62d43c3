# ----------------------------------------------------------------------
# global.tcl  Global route, repair and antennas of the ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/regions.tcl
source $flow_dir/lib/sizing.tcl
set_thread_count $threads
set ::clock_tree_built 1
open_stage 4_clock {slow fast}
set_propagated_clock [all_clocks]

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
set out $layout_dir/5_1_global
file mkdir $out

# ----------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------

# These are set here and not before placement, where they inflated the
# cells.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------

block_hidden_contacts
global_route -congestion_iterations $route_iterations -congestion_report_file $out/congestion.rpt

# Slew and load were repaired with margin at placement. Repairing them
# again on the global routes added 1,300 to 4,100 buffers, most of them in
# the repeater band and the read gap beside it, and the route after it
# failed every time. Nets that the global routes take round the crowded
# spine and south band get stronger drivers instead, which keep their
# nets, before hold is repaired.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
upsize_slew_drivers $route_slew_margin $out/limit_pins.rpt
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
global_route -end_incremental
connect_supplies

repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_cell_placement
check_supplies

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_utilization
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end -digits 3

write_guides $out/$design.guide
save_stage 5_1_global
