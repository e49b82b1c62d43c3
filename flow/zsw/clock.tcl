# ----------------------------------------------------------------------
# clock.tcl  Clock trees and timing repair of the ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/regions.tcl
set_thread_count $threads
open_stage 3_place {slow fast}

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the
# banks far ahead of their registers. The bank clock pins are taken off
# before the tree and hung on the leaf of their nearest register after.
set bank_clock_pins {}
foreach inst [bank_instances] {
    foreach pin {clk0 clk1} {
        set iterm [iterm_of $inst $pin]
        lappend bank_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels

# Leaf nets of the tree: driven by a clock buffer with no clock gate
# between it and the port.
proc nearest_leaf {iterm source} {
    lassign [$iterm getAvgXY] - px py
    set best ""
    foreach inst [[block] getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock [iterm_of $inst CLK]
        set net [$clock getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
        if {[clock_source $clock 0] ne $source} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf $net
        }
    }
    if {$best eq ""} { fail "no clock leaf near [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return $leaf
}

foreach {iterm root} $bank_clock_pins {
    set source [[lindex [$root getBTerms] 0] getName]
    set leaf [nearest_leaf $iterm $source]
    $iterm connect $leaf
    puts "bank clock  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}

# ----------------------------------------------------------------------
# Timing repair at the slow and fast corners
# ----------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
connect_supplies
join_regions
detailed_placement
check_cell_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 3
report_utilization
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end -digits 3

save_stage 4_clock
