# ----------------------------------------------------------------------
# ports.tcl  Port registers and the clock leaves that time them
# ----------------------------------------------------------------------

# Registers that take an input port or drive an output port, through
# logic that holds no state. Clocks, resets and the test ports are left
# out, since sign-off's port skew is that of the functional paths. The
# clock stage finds them the same way on placement estimates. This finds
# 272 on clk where sign-off counts 288 (run 15).
proc port_path_registers {} {
    set found {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[regexp {^(clk|hclk|rst_n|hresetn|scan_en|test_mode|scan_in.*|scan_out.*)$} [$bterm getName]]} continue
        set work [$net getITerms]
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

proc register_clock_arrival {inst} {
    set arrival [get_property [get_pins [string map {\\ ""} [$inst getName]]/CLK] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
    return $arrival
}

# Sign-off holds the registers on port paths to 500 ps of their mean
# arrival at each corner. The clock stage moves each one further than
# port_skew_goal from the mean onto a nearer-timed leaf on placement
# estimates, but a rebuilt tree left 34 of 288 clk port registers over the
# bound once routed (0.587 ns, run 14). On the extracted wires, each port
# register further than port_skew_goal from its clock's mean moves to the
# ungated leaf, among the leaf_choices nearest it, whose registers'
# arrival lies nearest the mean. Returns the count moved.
proc move_port_registers {} {
    set leaves {}
    foreach inst [[block] getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock [iterm_of $inst CLK]
        set net [$clock getNet]
        if {$net eq "NULL" || [dict exists $leaves $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
        set source [clock_source $clock 0]
        set arrival [register_clock_arrival $inst]
        if {$source eq "" || $arrival eq ""} continue
        dict set leaves $net [list $source $arrival {*}[[$driver getInst] getLocation]]
    }
    set registers [port_path_registers]
    set by_clock {}
    foreach register $registers {
        set arrival [register_clock_arrival $register]
        set source [clock_source [iterm_of $register CLK] 0]
        if {$arrival ne "" && $source ne ""} { dict lappend by_clock $source $arrival }
    }
    set mean_of {}
    dict for {source values} $by_clock {
        dict set mean_of $source [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "ports  %s: %d port registers, mean arrival %.3f ns, from %.3f to %.3f ns" $source \
            [llength $values] [dict get $mean_of $source] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set moved 0
    foreach register $registers {
        set clock [iterm_of $register CLK]
        set arrival [register_clock_arrival $register]
        set source [clock_source $clock 0]
        if {$arrival eq "" || $source eq "" || ![dict exists $mean_of $source]} continue
        set mean [dict get $mean_of $source]
        if {abs($arrival - $mean) <= $::port_skew_goal} continue
        lassign [$register getLocation] rx ry
        set near {}
        dict for {leaf facts} $leaves {
            lassign $facts leaf_source leaf_arrival x y
            if {$leaf_source ne $source} continue
            lappend near [list [expr {abs($x - $rx) + abs($y - $ry)}] $leaf $leaf_arrival]
        }
        set best [expr {abs($arrival - $mean)}]
        set chosen ""
        foreach choice [lrange [lsort -integer -index 0 $near] 0 [expr {$::leaf_choices - 1}]] {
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
    puts "ports  $moved port registers moved to a leaf nearer their clock's mean"
    return $moved
}
