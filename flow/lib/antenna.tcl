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

# A place on a row near a point (dbu) with room for a cell of the given
# width and a site on either side, clear of placed cells, fences, banks
# with their halo, the channel and hard blockages. Returns {x y orient}
# in dbu, or an empty list when no room lies within reach (um).
proc free_site_near {x y width skip {reach 150.0}} {
    set halo [dbu $::bank_halo]
    set window [dbu $reach]
    set site [dbu $::site_width]
    set blocked {}
    foreach group [[block] getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [bank_instances] {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    lappend blocked {*}[channel_boxes]
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # placed cells within reach, by the bottom of their row
    set taken {}
    foreach inst [[block] getInsts] {
        if {$inst eq $skip || [[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[$box yMax] < $y - $window || [$box yMin] > $y + $window} continue
        if {[$box xMax] < $x - $window || [$box xMin] > $x + $window} continue
        dict lappend taken [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set best ""
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $y) > $window} continue
        set span [list [list [expr {max([$box xMin], $x - $window)}] $row_y \
                             [expr {min([$box xMax], $x + $window)}] [$box yMax]]]
        set holes $blocked
        if {[dict exists $taken $row_y]} {
            lappend holes {*}[dict get $taken $row_y]
        }
        foreach piece [subtract_boxes $span $holes] {
            lassign $piece x0 y0 x1 y1
            if {$y0 != $row_y || $y1 != [$box yMax]} continue
            set low [expr {$x0 + $site}]
            set high [expr {$x1 - $site - $width}]
            if {$high < $low} continue
            set origin [$box xMin]
            set at [expr {min(max($x, $low), $high)}]
            set at [expr {$origin + (($at - $origin + $site - 1) / $site) * $site}]
            if {$at > $high} continue
            set distance [expr {abs($at - $x) + abs($row_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $at $row_y [$row getOrient]]
            }
        }
    }
    return [lrange $best 1 end]
}
