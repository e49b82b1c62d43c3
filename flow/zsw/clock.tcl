# ----------------------------------------------------------------------
# clock.tcl  Clock trees and timing repair of the ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/regions.tcl
set_thread_count $threads
open_stage 3_place {slow fast}

# The boxes that placement made regions of their own are joined again, so
# that the legalizer finds room for the tree's, repair's and hold cells
# in the boxes beside a full one: a full box beside bank row 0 sent hold
# cells 460 um away (run 10).
rejoin_fences $rejoined_fences

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the
# banks far ahead of their registers. The bank clock pins are taken off
# before the tree and joined to one of its leaves after.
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

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers that drive a bank port's inputs, or take its outputs, through
# logic that holds no state.
proc port_registers {bank port} {
    set found {}
    set seen {}
    set work {}
    foreach iterm [$bank getITerms] {
        if {[regexp "^(addr|din|csb|web|wmask|dout)$port" [[$iterm getMTerm] getName]]} {
            lappend work $iterm
        }
    }
    for {set index 0} {$index < [llength $work]} {incr index} {
        set iterm [lindex $work $index]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            set next [$net getFirstOutput]
            set next [expr {$next eq "NULL" ? {} : [list $next]}]
        } else {
            set next [lmap sink [$net getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
        }
        foreach other $next {
            set inst [$other getInst]
            if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
            dict set seen $inst 1
            if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
                dict set found $inst 1
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$iterm isInputSignal] ? [$pin isInputSignal] : [$pin isOutputSignal]} {
                    lappend work $pin
                }
            }
        }
    }
    return [dict keys $found]
}

proc clock_arrival {inst} {
    set arrival [get_property [get_pins [string map {\\ ""} [$inst getName]]/CLK] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
    return $arrival
}

# Leaf nets that reach a clock port through buffers alone, with the
# arrival at one of their registers and the place of their buffer. A leaf
# behind a clock gate would also gate the bank, and the write registers'
# gate opens only at the edge that loads them, one edge before the bank
# writes.
set leaves {}
foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [iterm_of $inst CLK]
    set net [$clock getNet]
    if {[dict exists $leaves $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
    set source [clock_source $clock 0]
    set arrival [clock_arrival $inst]
    if {$source eq "" || $arrival eq ""} continue
    dict set leaves $net [list $source $arrival {*}[[$driver getInst] getLocation]]
}

# A bank's clock pin must see the edge of the registers at its port, both
# those that launch into it and those that capture from it. Of the
# leaf_choices leaves nearest the pin, the one whose arrival lies nearest
# the middle of those registers' span clocks it. Port 1's clock pin lies
# on the bank's outer side, up to 350 um from the read gap, and that wire
# on a capture register's leaf slowed its edges to 200 ps, so each bank
# pin gets a copy of the leaf's buffer, driven from the same net. The copy
# joins the leaf's fence. Left outside, it was legalized out of the fenced
# gaps, up to 1.2 mm away.
foreach {iterm root} $bank_clock_pins {
    set bank [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set source [[lindex [$root getBTerms] 0] getName]
    set arrivals {}
    foreach register [port_registers $bank [string index $pin end]] {
        set arrival [clock_arrival $register]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { fail "no clocked register at [$bank getName]/$pin" }
    set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    lassign [$iterm getAvgXY] - px py
    set near {}
    dict for {leaf facts} $leaves {
        lassign $facts leaf_source arrival x y
        if {$leaf_source ne $source} continue
        lappend near [list [expr {abs($x - $px) + abs($y - $py)}] $leaf $arrival]
    }
    set best ""
    foreach choice [lrange [lsort -integer -index 0 $near] 0 [expr {$leaf_choices - 1}]] {
        lassign $choice - leaf arrival
        if {$best eq "" || abs($arrival - $middle) < $best} {
            set best [expr {abs($arrival - $middle)}]
            set chosen $leaf
            set chosen_arrival $arrival
        }
    }
    if {$best eq ""} { fail "no clock leaf near [$bank getName]/$pin" }
    set leaf_buffer [[$chosen getFirstOutput] getInst]
    set name bank_clock_[bank_index $bank]_$pin
    set buffer [new_cell [[$leaf_buffer getMaster] getName] $name [$leaf_buffer getLocation]]
    if {[$leaf_buffer getGroup] ne "NULL"} {
        [$leaf_buffer getGroup] addInst $buffer
    }
    set net [new_net ${name}_net]
    $net setSigType CLOCK
    [iterm_of $buffer A] connect [[iterm_of $leaf_buffer A] getNet]
    [iterm_of $buffer X] connect $net
    $iterm connect $net
    puts [format "bank clock  %s/%s on the leaf of %s at %.3f ns: %d registers from %.3f to %.3f ns" \
        [$bank getName] $pin [$leaf_buffer getName] $chosen_arrival [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Registers that take an input port or drive an output port, through
# logic that holds no state. Clocks, resets and the test ports are left
# out, since sign-off's port skew is that of the functional paths.
proc port_path_registers {} {
    set found {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[regexp {^(clk|hclk|rst_n|hresetn|scan_en|test_mode|scan_in.*|scan_out.*)$} [$bterm getName]]} continue
        set work {}
        foreach iterm [$net getITerms] {
            lappend work $iterm
        }
        set seen {}
        for {set index 0} {$index < [llength $work]} {incr index} {
            set iterm [lindex $work $index]
            set inst [$iterm getInst]
            if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
            dict set seen $inst 1
            if {[is_scan_flop $inst]} {
                dict set found $inst 1
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$bterm getIoType] eq "INPUT" ? ![$pin isOutputSignal] : ![$pin isInputSignal]} continue
                set next [$pin getNet]
                if {$next eq "NULL"} continue
                if {[$bterm getIoType] eq "INPUT"} {
                    foreach sink [$next getITerms] {
                        if {[$sink isInputSignal]} { lappend work $sink }
                    }
                } else {
                    set driver [$next getFirstOutput]
                    if {$driver ne "NULL"} { lappend work $driver }
                }
            }
        }
    }
    return [dict keys $found]
}

# Sign-off holds the registers on port paths to 500 ps of their mean
# arrival, and the tree left readout registers in the north band 570 ps
# late. A port register on an ungated leaf further than port_skew_goal
# from the mean moves to the leaf, among the leaf_choices nearest it,
# whose arrival lies nearest the mean.
set port_registers [port_path_registers]
set by_clock {}
foreach register $port_registers {
    set arrival [clock_arrival $register]
    set source [clock_source [$register findITerm CLK]]
    if {$arrival ne "" && $source ne ""} { dict lappend by_clock $source $arrival }
}
if {![dict exists $by_clock clk]} { fail "no clk register on a port path" }
dict for {source values} $by_clock {
    dict set mean_of $source [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set moved 0
foreach register $port_registers {
    set clock [$register findITerm CLK]
    set arrival [clock_arrival $register]
    set source [clock_source $clock 0]
    if {$arrival eq "" || $source eq ""} continue
    set mean [dict get $mean_of $source]
    if {abs($arrival - $mean) <= $port_skew_goal} continue
    lassign [$register getLocation] rx ry
    set near {}
    dict for {leaf facts} $leaves {
        lassign $facts leaf_source leaf_arrival x y
        if {$leaf_source ne $source} continue
        lappend near [list [expr {abs($x - $rx) + abs($y - $ry)}] $leaf $leaf_arrival]
    }
    set best [expr {abs($arrival - $mean)}]
    set chosen ""
    foreach choice [lrange [lsort -integer -index 0 $near] 0 [expr {$leaf_choices - 1}]] {
        lassign $choice - leaf leaf_arrival
        if {abs($leaf_arrival - $mean) < $best} {
            set best [expr {abs($leaf_arrival - $mean)}]
            set chosen $leaf
        }
    }
    if {$chosen eq ""} continue
    $clock disconnect
    $clock connect $chosen
    incr moved
}
dict for {source values} $by_clock {
    puts [format "port registers  %s: %d, mean arrival %.3f ns" $source [llength $values] [dict get $mean_of $source]]
}
puts "port registers  $moved moved to a leaf nearer their mean"

# ----------------------------------------------------------------------
# Timing repair at the slow and fast corners
# ----------------------------------------------------------------------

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
