# ----------------------------------------------------------------------
# antenna.tcl  Strong buffers at gates left over an antenna ratio
# ----------------------------------------------------------------------

# A net that is still over an antenna ratio after routing runs a long way
# on met5 or over a bank, where no row is near for a diode (the port 1
# selects at the banks' outer edges). Each gate that it breaks the rule
# at gets a strong buffer on the nearest free row, whose larger input
# takes the long wire, and the route is mended.
proc antenna_pins {} {
    utl::teeStringBegin
    check_antennas -verbose
    set text [utl::teeStringEnd]
    set pins {}
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Net:} $line]} {
            set pin ""
        }
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        }
        if {$pin ne "" && [string match *VIOLATED* $line]} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}

proc nearest_free_row {x y} {
    set blocked {}
    foreach group [[block] getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [bank_instances] {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend blocked {*}[channel_boxes]
    set best ""
    foreach row [[block] getRows] {
        set box [$row getBBox]
        foreach piece [subtract_boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] $blocked] {
            lassign $piece x0 y0 x1 y1
            set distance [rect_distance $x $y $piece]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set at [list [microns [expr {min(max($x, $x0), $x1 - [dbu 10])}]] [microns $y0]]
            }
        }
    }
    return $at
}

# Each gate that a net breaks the antenna rule at gets antenna_buffer on
# the nearest free row, or beside the gate inside its fence. Returns the
# count of buffers.
proc buffer_antenna_gates {} {
    set antenna_fixes 0
    foreach name [antenna_pins] {
        set iterm [[block] findITerm $name]
        if {$iterm eq "NULL"} {
            set iterm [[block] findITerm [string map {\\ ""} $name]]
        }
        if {$iterm eq "NULL"} {
            fail "no pin $name of an antenna violation"
        }
        set inst [$iterm getInst]
        set group [$inst getGroup]
        lassign [$iterm getAvgXY] - x y
        if {[[$inst getMaster] isBlock] || $group eq "NULL"} {
            set at [nearest_free_row $x $y]
        } else {
            set at [list [microns $x] [microns $y]]
        }
        set buffer [insert_buffer -buffer_cell $::antenna_buffer -load_pins [get_pins $name] -location $at \
            -buffer_name antenna_buffer -net_name antenna_net]
        if {$group ne "NULL" && ![[$inst getMaster] isBlock]} {
            $group addInst [[block] findInst [get_full_name $buffer]]
        }
        incr antenna_fixes
    }
    return $antenna_fixes
}
