# ----------------------------------------------------------------------
# repair.tcl  Slew, load and timing repair of the routed ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/regions.tcl
source $flow_dir/lib/antenna.tcl
set_thread_count $threads
set ::clock_tree_built 1
open_stage 5_2_route {slow fast}
set_propagated_clock [all_clocks]

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
set out $layout_dir/5_3_repair
file mkdir $out

# ----------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------

proc read_extracted {} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file [dict get $::extraction_rules $corner]
        write_spef $::out/$::design.$corner.spef
        read_spef -corner $corner $::out/$::design.$corner.spef
    }
}

# Violators of slew, capacitance and fanout at each corner, listed in a
# report a corner and counted in the log.
proc report_limits {label} {
    foreach corner {slow fast} {
        set file $::out/limits_${label}_$corner.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner > $file
        set count [dict create slew 0 capacitance 0 fanout 0]
        set kind ""
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
            regexp {^max (slew|capacitance|fanout)} $line -> kind
            if {$kind ne "" && [string match *VIOLATED* $line]} {
                dict incr count $kind
            }
        }
        close $handle
        puts [format "limits  %-6s %-4s  slew %4d  capacitance %3d  fanout %3d" $label $corner \
            [dict get $count slew] [dict get $count capacitance] [dict get $count fanout]]
    }
}

# The layout's constraints leave scan_en and test_mode free and time them
# at the functional clocks, which no sign-off mode does. Setup is read
# with both held low, as in the functional mode, and hold with both free,
# so that the shift paths count too.
proc functional_mode {} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc layout_mode {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc report_slack {label} {
    functional_mode
    puts "slack  $label  functional setup"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    layout_mode
    puts "slack  $label  hold, shift paths included"
    report_worst_slack -min -digits 3
}

# ----------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------

proc cell_snapshot {} {
    set cells {}
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc unchanged {snapshot inst} {
    set name [$inst getName]
    return [expr {[dict exists $snapshot $name] &&
                  [dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

proc net_signature {net} {
    set sum 0
    foreach iterm [$net getITerms] {
        incr sum [$iterm getId]
    }
    return "[$net getITermCount] $sum"
}

# Only new, resized and moved cells are legalized: every other cell is
# locked while the legalizer runs and released after it.
proc place_changed_cells {snapshot} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $snapshot $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_cell_placement
}

# ----------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------

read_extracted
report_limits before
report_slack before

remove_fillers
set before [cell_snapshot]
set signatures {}
foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set signatures [$net getName] [net_signature $net]
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------
# Stranded buffers
# ----------------------------------------------------------------------

# Each buffer or delay cell far from every pin of its nets moves to their
# centre. The diodes on those nets were put in for the long wire that the
# move removes, so they go too, and the antenna check after routing
# decides anew.
set moved 0
set diodes {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {__(buf|clkbuf|dlygate|dlymetal)} [$master getName]]} continue
    set xs {}
    set ys {}
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend nets $net
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [[$neighbour getMaster] getType] eq "CORE_ANTENNACELL"} continue
            lassign [$other getAvgXY] found x y
            if {!$found} {
                lassign [$neighbour getLocation] x y
            }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $nets] != 2 || ![llength $xs]} continue
    lassign [inst_centre $inst] x y
    set sorted_x [lsort -integer $xs]
    set sorted_y [lsort -integer $ys]
    set nearest_x [expr {min(max($x, [lindex $sorted_x 0]), [lindex $sorted_x end])}]
    set nearest_y [expr {min(max($y, [lindex $sorted_y 0]), [lindex $sorted_y end])}]
    if {abs($x - $nearest_x) + abs($y - $nearest_y) <= [dbu $stranded_distance]} continue

    set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    puts "repair  [$inst getName] moved [format %.0f [microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]] um"
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
    incr moved
    foreach net $nets {
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[[$neighbour getMaster] getType] eq "CORE_ANTENNACELL"} {
                dict set diodes [$neighbour getName] $neighbour
            }
        }
    }
}
dict for {name diode} $diodes {
    odb::dbInst_destroy $diode
}
puts "repair  $moved stranded cells moved, [dict size $diodes] diodes on their nets removed"

# ----------------------------------------------------------------------
# Slew, load and timing
# ----------------------------------------------------------------------

set_dont_use $eco_small_buffers
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
unset_dont_use $eco_small_buffers

# Cells that were placed and routed stay where they are.
functional_mode
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
layout_mode
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

# ----------------------------------------------------------------------
# Placement of the changed cells
# ----------------------------------------------------------------------

# New cells join the fences that join_regions gives them. A cell that was
# placed before keeps the group it had, since it is locked where it stands.
set free_cells [lmap inst [[block] getInsts] {
    expr {[$inst getGroup] eq "NULL" && [unchanged $before $inst] ? $inst : [continue]}
}]
join_regions
foreach inst $free_cells {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
}
connect_supplies
place_changed_cells $before

# ----------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------

set touched {}
foreach inst [[block] getInsts] {
    if {[unchanged $before $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        dict set touched $name $net
    }
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "repair  [dict size $touched] nets changed, $rewired wires removed"

global_route -end_incremental

# The incremental route closed to a few markers within five minutes and
# then cycled between 7 and 50 of them beside bank 5's port 0 pins,
# mostly on nets that the repair had not touched. Each round ends at a time limit, and the nets
# at the markers left are rerouted from their guides in the next.
proc marker_nets {report} {
    set names {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            dict set names $name 1
        }
    }
    close $handle
    return [dict keys $names]
}

proc route_violations {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_time_limit $eco_route_time
set route_violations [route_violations $out/drc.rpt]
for {set round 0} {$route_violations > 0 && $round < $eco_reroute_rounds} {incr round} {
    set cleared 0
    foreach name [marker_nets $out/drc.rpt] {
        set net [[block] findNet [string map {\\ ""} $name]]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "repair  $route_violations router violations, $cleared nets at them rerouted"
    detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_time_limit $eco_reroute_time
    set route_violations [route_violations $out/drc.rpt]
}
puts "repair  router violations $route_violations"

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

set antenna_nets [check_antennas]
for {set round 0} {$antenna_nets > 0 && $round < $eco_antenna_rounds} {incr round} {
    set placed [cell_snapshot]
    global_route -start_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    place_changed_cells $placed
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_time_limit $eco_reroute_time
    set antenna_nets [check_antennas]
}

# Diodes cannot mend the nets into bank pins, so their gates get strong
# buffers as in the route stage.
if {$antenna_nets > 0} {
    set placed [cell_snapshot]
    global_route -start_incremental
    set antenna_fixes [buffer_antenna_gates]
    connect_supplies
    place_changed_cells $placed
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_time_limit $eco_reroute_time
    puts "repair  $antenna_fixes gates buffered against antennas"
}

# ----------------------------------------------------------------------
# Fill, checks and database
# ----------------------------------------------------------------------

filler_placement $fill_cells
connect_supplies
check_cell_placement
check_supplies
set antenna_nets [check_antennas]
puts "repair  antenna nets $antenna_nets"

set added {}
set resized 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *fill_* $master]} continue
    if {![dict exists $before $name]} {
        dict incr added $master
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
        incr resized
    }
}
puts "repair  cells added: [lsort -stride 2 -index 1 -integer -decreasing $added]"
puts "repair  [tcl::mathop::+ 0 {*}[dict values $added]] cells added, $resized resized"

# The router's patches are lost in extraction, so the database and the
# DEF are written first.
save_stage 5_3_repair

# ----------------------------------------------------------------------
# After
# ----------------------------------------------------------------------

read_extracted
report_limits after
report_slack after
functional_mode
report_checks -path_delay max -group_path_count 3 -format end -digits 3
layout_mode
report_checks -path_delay min -group_path_count 3 -format end -digits 3
