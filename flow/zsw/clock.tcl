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
# before the tree and joined to it beside the leaf of their nearest
# register after.
set bank_clock_pins {}
foreach inst [bank_instances] {
    foreach pin {clk0 clk1} {
        set iterm [iterm_of $inst $pin]
        lappend bank_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels {*}$clock_tree_options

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

# Port 1's clock pin lies on the bank's outer side, up to 350 um from the
# read gap, and that wire on a capture register's leaf slowed its edges to
# 200 ps. Each bank pin therefore gets a copy of its leaf's buffer, beside
# it and driven from the same net, so that it stays level with the leaf.
# The copy joins the leaf's fence. Left outside, it was legalized out of
# the fenced gaps, up to 1.2 mm away.
foreach {iterm root} $bank_clock_pins {
    set source [[lindex [$root getBTerms] 0] getName]
    set leaf [nearest_leaf $iterm $source]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set name bank_clock_[bank_index [$iterm getInst]]_[[$iterm getMTerm] getName]
    set buffer [new_cell [[$leaf_buffer getMaster] getName] $name [$leaf_buffer getLocation]]
    if {[$leaf_buffer getGroup] ne "NULL"} {
        [$leaf_buffer getGroup] addInst $buffer
    }
    set net [new_net ${name}_net]
    $net setSigType CLOCK
    [iterm_of $buffer A] connect [[iterm_of $leaf_buffer A] getNet]
    [iterm_of $buffer X] connect $net
    $iterm connect $net
    puts "bank clock  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside [$leaf_buffer getName]"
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
