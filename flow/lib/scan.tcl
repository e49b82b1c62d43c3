# ----------------------------------------------------------------------
# scan.tcl  Scan flip-flop swap and chain stitching
# ----------------------------------------------------------------------

proc find_master {name} {
    return [[ord::get_db] findMaster $name]
}

proc iterm_of {inst pin} {
    return [$inst findITerm $pin]
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return NULL }
    return [$iterm getNet]
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Every plain flop becomes its scan twin of the same drive (or drive 1).
# The twin has the same pins plus SCD and SCE, so the instance is made
# again under its own name with its old connections.
proc swap_scan_flops {} {
    set prefix $::cell_prefix
    set swapped 0
    set kinds {}
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp "^${prefix}(e?df\[a-z\]+)_(\\d+)\$" $name -> kind drive]} continue
        set twin [find_master "${prefix}s${kind}_${drive}"]
        if {$twin eq "NULL"} {
            set twin [find_master "${prefix}s${kind}_1"]
        }
        if {$twin eq "NULL"} {
            fail "no scan twin for $name ([$inst getName])"
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set instance_name [$inst getName]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create [block] $twin $instance_name]
        foreach {pin net} $connections {
            [iterm_of $new $pin] connect $net
        }
        incr swapped
        dict incr kinds "$name -> [$twin getName]"
    }
    dict for {pair count} $kinds {
        puts [format "scan swap  %-60s %6d" $pair $count]
    }
    puts "scan swap  $swapped flops"
}

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# Port that a clock pin's net comes from, through buffers, inverters and
# clock gates; empty where the clock comes from anything else, or from a
# gate when through_gates is 0.
proc clock_source {iterm {through_gates 1}} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {(s?dl)?clkp_|clkinv|clkbuf|__buf_|__inv_} $master] == 0} { return "" }
        if {!$through_gates && [regexp {clkp_} $master]} { return "" }
        set input [expr {[regexp {clkp_} $master] ? "CLK" : "A"}]
        set net [net_of $inst $input]
    }
    return ""
}

# First stage of a synchronizer: its data comes from a tie cell or from a
# flop of another clock domain.
proc is_sync_first_stage {inst domain_of} {
    set net [net_of $inst D]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[string match "*conb*" [[$source getMaster] getName]]} { return 1 }
    set source_name [$source getName]
    if {[dict exists $domain_of $source_name] &&
        [dict get $domain_of $source_name] ne [dict get $domain_of [$inst getName]]} {
        return 1
    }
    return 0
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc serpentine_order {insts strip_height} {
    set keyed {}
    set strip [dbu $strip_height]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Nets and cells share one name space in the netlist that is written out.
proc new_net {name} {
    if {[[block] findInst $name] ne "NULL"} { fail "a cell is named $name" }
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} { fail "net $name exists" }
    return $net
}

proc new_cell {master name location} {
    if {[[block] findNet $name] ne "NULL"} { fail "a net is named $name" }
    set inst [odb::dbInst_create [block] [find_master $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set net [net_of $inst Q]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_scan_q"]
        [iterm_of $inst Q] connect $net
    }
    return $net
}

# The scan output port gets a net of its own and a buffer from the last
# flop; the RTL's tie cell is removed once it drives nothing.
proc drive_scan_out {chain last} {
    set bterm [[block] findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} { fail "no port scan_out\[$chain\]" }
    set old [$bterm getNet]
    $bterm disconnect
    set net [new_net "scan_out_$chain"]
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} {
            set driver [$old getFirstOutput]
            odb::dbNet_destroy $old
            if {$driver ne "NULL"} {
                set tie [$driver getInst]
                set used [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]}}]
                if {![llength $used]} { odb::dbInst_destroy $tie }
            }
        }
    }
    set buffer [new_cell sky130_fd_sc_hd__buf_2 "scan_out_buffer_$chain" [$last getLocation]]
    [iterm_of $buffer A] connect [output_net $last]
    [iterm_of $buffer X] connect $net
}

proc centroid {insts} {
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
    }
    set count [llength $insts]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Location of the member nearest the centroid, so that no buffer starts
# out over a bank.
proc central_location {insts} {
    lassign [centroid $insts] cx cy
    set best ""
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set location [list $x $y]
        }
    }
    return $location
}

# Two levels of buffers: one leaf for each run of fanout loads in chain
# order, and one trunk buffer for each group from the port.
proc build_scan_enable_tree {groups fanout} {
    set port [port_net scan_en]
    set leaf_count 0
    set trunk_count 0
    foreach {group loads} $groups {
        set leaves {}
        for {set start 0} {$start < [llength $loads]} {incr start $fanout} {
            set members [lrange $loads $start [expr {$start + $fanout - 1}]]
            set insts [lmap iterm $members {$iterm getInst}]
            set leaf [new_cell sky130_fd_sc_hd__buf_4 "scan_enable_leaf_$leaf_count" [central_location $insts]]
            set net [new_net "scan_enable_leaf_${leaf_count}_net"]
            [iterm_of $leaf X] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
            lappend leaves $leaf
            incr leaf_count
        }
        set trunk [new_cell sky130_fd_sc_hd__buf_8 "scan_enable_trunk_$group" [central_location $leaves]]
        [iterm_of $trunk A] connect $port
        set net [new_net "scan_enable_trunk_${group}_net"]
        [iterm_of $trunk X] connect $net
        foreach leaf $leaves {
            [iterm_of $leaf A] connect $net
        }
        incr trunk_count
    }
    puts "scan enable  $trunk_count trunk and $leaf_count leaf buffers"
}

proc stitch_scan_chains {chain_counts report} {
    set domain_of {}
    set members {}
    foreach inst [[block] getInsts] {
        if {![is_scan_flop $inst]} continue
        set source [clock_source [iterm_of $inst CLK]]
        if {![dict exists $chain_counts $source]} {
            fail "flop [$inst getName] is clocked from '$source', which has no chains"
        }
        dict set domain_of [$inst getName] $source
        dict lappend members $source $inst
    }

    set chain 0
    set groups {}
    set out [open $report w]
    dict for {domain count} $chain_counts {
        if {![dict exists $members $domain]} {
            fail "no flops on $domain"
        }
        set ordered [serpentine_order [dict get $members $domain] $::scan_strip_height]
        set total [llength $ordered]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * $total / $count}]
            set last  [expr {($part + 1) * $total / $count - 1}]
            set flops [lrange $ordered $first $last]

            # no chain ends on a synchronizer's first stage
            set end [expr {[llength $flops] - 1}]
            while {$end >= 0 && [is_sync_first_stage [lindex $flops $end] $domain_of]} {
                incr end -1
            }
            if {$end < 0} {
                fail "chain $chain holds only synchronizer first stages"
            }
            set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

            set previous [port_net "scan_in\[$chain\]"]
            foreach inst $flops {
                set scan_data [iterm_of $inst SCD]
                $scan_data disconnect
                $scan_data connect $previous
                set previous [output_net $inst]
            }
            drive_scan_out $chain [lindex $flops end]
            dict set groups chain_$chain [lmap inst $flops {iterm_of $inst SCE}]
            puts $out "chain $chain $domain [llength $flops] [lmap inst $flops {$inst getName}]"
            puts [format "scan chain %d  %-5s %6d flops" $chain $domain [llength $flops]]
            incr chain
        }
    }
    close $out

    # clock gates with a test enable join the tree as their own group
    set gates {}
    foreach inst [[block] getInsts] {
        if {[is_scan_flop $inst]} continue
        set test_enable [iterm_of $inst SCE]
        if {$test_enable ne "NULL"} {
            lappend gates $inst
        }
    }
    if {[llength $gates]} {
        dict set groups gates [lmap inst [serpentine_order $gates $::scan_strip_height] {iterm_of $inst SCE}]
        puts "scan enable  [llength $gates] clock gates"
    }
    build_scan_enable_tree $groups $::scan_enable_fanout
}
