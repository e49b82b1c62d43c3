# ----------------------------------------------------------------------
# trees.tcl  Buffer tree of the asynchronous reset
# ----------------------------------------------------------------------

# The clk registers' reset reaches about 1,900 set and reset pins over the
# whole die from one gate at the west end. Repair chained buffers along it
# eleven deep, and recovery into the north then missed by 4 ns at global
# route. Each such net gets a tree instead: a leaf for every fanout pins
# of one fence in serpentine order, a trunk for the leaves of each fence,
# and a root for the trunks of each part of the die that the routing
# channel divides, which the gate drives. Leaves and trunks join the fence
# they serve.
proc build_reset_trees {fanout} {
    set pins {}
    foreach inst [[block] getInsts] {
        foreach name {RESET_B SET_B} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict lappend pins [$iterm getNet] $iterm
        }
    }
    set count 0
    dict for {net iterms} $pins {
        if {[llength $iterms] <= 4 * $fanout || [$net getFirstOutput] eq "NULL"} continue
        build_reset_tree $net $iterms $fanout reset_$count
        incr count
    }
    if {!$count} {
        fail "no reset net reaches more than [expr {4 * $fanout}] pins"
    }
}

proc build_reset_tree {source iterms fanout prefix} {
    set by_fence {}
    foreach iterm $iterms {
        set group [[$iterm getInst] getGroup]
        dict lappend by_fence $group $iterm
    }

    # leaves and a trunk for each fence
    set trunks {}
    set leaf_count 0
    dict for {group members} $by_fence {
        set pin_of {}
        foreach iterm $members {
            dict set pin_of [$iterm getInst] $iterm
        }
        set ordered [serpentine_order [dict keys $pin_of] $::scan_strip_height]
        set leaves {}
        for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
            set insts [lrange $ordered $start [expr {$start + $fanout - 1}]]
            set leaf [new_cell $::reset_leaf_cell ${prefix}_leaf_$leaf_count [central_location $insts]]
            set net [new_net ${prefix}_leaf_${leaf_count}_net]
            [iterm_of $leaf X] connect $net
            foreach inst $insts {
                set iterm [dict get $pin_of $inst]
                $iterm disconnect
                $iterm connect $net
            }
            lappend leaves $leaf
            incr leaf_count
        }
        set trunk [new_cell $::reset_trunk_cell ${prefix}_trunk_[llength $trunks] [central_location $leaves]]
        set net [new_net ${prefix}_trunk_[llength $trunks]_net]
        [iterm_of $trunk X] connect $net
        foreach leaf $leaves {
            [iterm_of $leaf A] connect $net
        }
        if {$group ne "NULL"} {
            foreach cell [concat $leaves [list $trunk]] {
                $group addInst $cell
            }
        }
        lappend trunks $trunk
    }

    # a root for the trunks below, beside and above the routing channel,
    # driven by the reset gate, so that one wire a root passes it
    lassign [lindex [channel_boxes] 0] - channel_y0
    lassign [lindex [channel_boxes] end] - - - channel_y1
    set zones {}
    foreach trunk $trunks {
        lassign [$trunk getLocation] x y
        dict lappend zones [expr {$y < $channel_y0 ? "south" : ($y > $channel_y1 ? "north" : "middle")}] $trunk
    }
    set root_count 0
    dict for {zone members} $zones {
        set root [new_cell $::reset_root_cell ${prefix}_root_$zone [central_location $members]]
        set net [new_net ${prefix}_root_${zone}_net]
        [iterm_of $root X] connect $net
        [iterm_of $root A] connect $source
        foreach trunk $members {
            [iterm_of $trunk A] connect $net
        }
        incr root_count
    }
    puts "reset tree  [$source getName]: [llength $iterms] pins, $leaf_count leaves,\
          [llength $trunks] trunks, $root_count roots"
}
