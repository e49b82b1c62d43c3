# ----------------------------------------------------------------------
# route.tcl  Detailed route and fill of the ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/regions.tcl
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
    set buffer [insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins $name] -location $at \
        -buffer_name antenna_buffer -net_name antenna_net]
    if {$group ne "NULL" && ![[$inst getMaster] isBlock]} {
        $group addInst [[block] findInst [get_full_name $buffer]]
    }
    incr antenna_fixes
}
if {$antenna_fixes} {
    connect_supplies
    set_placement_padding -masters $padded_cells -left 1 -right 1
    detailed_placement
    check_cell_placement
    detailed_route -output_drc $out/drc.rpt -verbose 1
}
puts "route  $antenna_fixes gates buffered against antennas"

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
