# ----------------------------------------------------------------------
# repair.tcl  Slew and load repair rounds on the routed ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/regions.tcl
source $flow_dir/lib/antenna.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/sizing.tcl
set_thread_count $threads
set ::clock_tree_built 1
open_stage 5_2_route {slow typical fast}
set_propagated_clock [all_clocks]

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
set out $layout_dir/5_3_repair
file mkdir $out
rejoin_fences $rejoined_fences

# ----------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------

# The typical corner is read too, because sign-off holds clock pins to
# their slew limit there.
proc read_extracted {} {
    foreach corner {slow typical fast} {
        extract_parasitics -ext_model_file [dict get $::extraction_rules $corner]
        write_spef $::out/$::design.$corner.spef
        read_spef -corner $corner $::out/$::design.$corner.spef
    }
}

# Writes the violators of each corner to a report and returns the count
# of pins over a slew or capacitance limit at the slow corner.
proc report_limits {label} {
    set result 0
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
        puts [format "limits  %-8s %-4s  slew %4d  capacitance %3d  fanout %3d" $label $corner \
            [dict get $count slew] [dict get $count capacitance] [dict get $count fanout]]
        if {$corner eq "slow"} {
            set result [expr {[dict get $count slew] + [dict get $count capacitance]}]
        }
    }
    return $result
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
# Changed cells and nets
# ----------------------------------------------------------------------

# A cell that joins a fence counts as changed too, so that the legalizer
# may move it into the fence: an antenna buffer of the route stage that
# joined the registers at a bank's port 0 stayed locked outside their
# fence and failed the region check (run 20f).
proc cell_state {inst} {
    set group [$inst getGroup]
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [expr {$group eq "NULL" ? "" : [$group getName]}]]
}

proc cell_snapshot {} {
    set cells {}
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    return $cells
}

proc unchanged {snapshot inst} {
    set name [$inst getName]
    return [expr {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [cell_state $inst]}]
}

proc net_signatures {} {
    set signatures {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set ids [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
        dict set signatures [$net getName] $ids
    }
    return $signatures
}

# Only new, resized and moved cells are legalized: every other cell is
# locked while the legalizer runs and released after it. New cells join
# the fence nearest to them with room, or the legalizer would carry those
# dropped in the channel to the nearest free rows.
proc place_changed_cells {snapshot} {
    join_regions
    connect_supplies
    report_regions
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $snapshot $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set before $inst [$inst getLocation]
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_cell_placement

    # the cells that legalization carried furthest, for the log
    set moves {}
    dict for {inst point} $before {
        lassign $point x0 y0
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > [dbu 50]} {
            set group [$inst getGroup]
            lappend moves [list $distance [$inst getName] [expr {$group eq "NULL" ? "-" : [$group getName]}] \
                [microns $x0] [microns $y0]]
        }
    }
    puts "repair  [llength $moves] changed cells moved over 50 um by legalization"
    foreach move [lrange [lsort -integer -decreasing -index 0 $moves] 0 19] {
        lassign $move distance name group x0 y0
        puts [format "repair    %-28s %-10s from %8.1f %8.1f by %6.1f um" $name $group $x0 $y0 [microns $distance]]
    }
}

# The wires of every net on a new, resized or moved cell, and of every
# net whose pins changed, are removed, so that the router draws them anew
# from the incremental guides.
proc reroute_changed_nets {snapshot signatures} {
    set changed {}
    foreach inst [[block] getInsts] {
        if {[unchanged $snapshot $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {name ids} [net_signatures] {
        if {![dict exists $signatures $name] || [dict get $signatures $name] ne $ids} {
            dict set changed $name [[block] findNet $name]
        }
    }
    set removed 0
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "repair  [dict size $changed] nets changed, $removed wires removed"
}

proc route_violations {report} {
    if {![file exists $report]} {
        fail "the router wrote no report $report"
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

proc report_changes {snapshot} {
    set added {}
    set resized 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match *fill_* $master]} continue
        if {![dict exists $snapshot $name]} {
            dict incr added $master
        } elseif {[lindex [dict get $snapshot $name] 0] ne $master} {
            incr resized
        }
    }
    puts "repair  cells added: [lsort -stride 2 -index 1 -integer -decreasing $added]"
    puts "repair  [tcl::mathop::+ 0 {*}[dict values $added]] cells added, $resized resized"
}

# Sign-off holds every clock pin to 150 ps at the typical corner. The port
# registers that the tree stage moves onto nearer-timed leaves load some
# leaves past it (62 pins on five clkbuf_8 and clkbuf_4 leaves in run 10),
# so each leaf driver with a register or bank clock pin over
# clock_slew_goal at the typical corner takes the next larger clock
# buffer. The goal is set on clock paths only while the pins are read, and
# the SDC's design limit put back after.
proc clock_slew_pins {} {
    set file $::out/clock_slew.rpt
    set_max_transition -clock_path $::clock_slew_goal [all_clocks]
    report_check_types -max_slew -corner typical -violators > $file
    set_max_transition -clock_path $::design_slew_limit [all_clocks]
    set pins {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $handle
    return $pins
}

proc upsize_clock_leaves {} {
    set drivers {}
    foreach name [clock_slew_pins] {
        set iterm [[block] findITerm [string map {\\ ""} $name]]
        if {$iterm eq "NULL"} {
            continue
        }
        # register and bank clock pins, as sign-off counts them, and not
        # the tree's own buffers
        if {[[$iterm getMTerm] getName] ni $::clock_sink_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict set drivers [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
    set resized 0
    set largest 0
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $::clock_buffers $master]
        if {$index < 0 || $index == [llength $::clock_buffers] - 1} {
            incr largest
            puts "repair  clock driver $name ($master) has no larger clock buffer"
            continue
        }
        replace_cell $name [lindex $::clock_buffers [expr {$index + 1}]]
        incr resized
    }
    puts "repair  [dict size $drivers] clock drivers with a sink over [format %.3f $::clock_slew_goal] ns at the typical corner, $resized resized, $largest at the largest buffer"
}

proc repair_limits {} {
    set_dont_use $::eco_small_buffers
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
    unset_dont_use $::eco_small_buffers
}

# ----------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------

read_extracted
set violators [report_limits before]
report_slack before

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------

# The first round mirrors the cells of mirrored_cells and moves stray
# hold cells and port registers that stand far from their clock's mean, the second sizes up clock leaves that are
# then overloaded, an optional third sizes up the drivers of nets over
# the slew limit, and a last one sizes the cells of paths that miss
# setup. Each is routed and extracted before the next, and
# before slew and load are repaired: the repair reads the extracted wires,
# which for a moved cell's nets would still be the old long ones.
set rounds [list moves leaves {*}[lrepeat $eco_size_round sizes] {*}[lrepeat $eco_setup_round setup] \
                {*}[lrepeat $eco_rounds repair]]
set round 0
foreach kind $rounds {
    incr round
    if {$kind in {sizes repair} && $violators == 0} continue
    if {$kind eq "setup"} {
        functional_mode
        set setup_slack [worst_slack -max]
        layout_mode
        if {$setup_slack >= $eco_setup_margin} continue
    }
    remove_fillers
    set before [cell_snapshot]
    set signatures [net_signatures]
    global_route -start_incremental

    if {$kind eq "moves"} {
        mirror_cells $mirrored_cells
        relocate_hold_cells
        functional_mode
        move_port_registers
        layout_mode
    } elseif {$kind eq "leaves"} {
        upsize_clock_leaves
    } elseif {$kind eq "setup"} {
        # Setup that the extracted wires broke is repaired by cell sizes and
        # pin swaps alone, which keep every net, so that little is routed
        # again, and the clock tree is left as it is.
        functional_mode
        repair_timing -setup -setup_margin $eco_setup_margin -sequence {size swap} -skip_last_gasp
        layout_mode
        if {[worst_slack -min] < 0} {
            repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
        }
    } elseif {$kind eq "sizes"} {
        upsize_slew_drivers $eco_slew_margin $out/limit_pins.rpt
        buffer_slew_nets $eco_slew_margin $out/limit_pins.rpt

        # Stronger drivers make some paths faster, so hold is repaired
        # where the sizing left it within the repair's margin: run 17c's
        # round took the input buffer of scan_in[1] to buf_6 and left its
        # path to the first scan flip-flop 1 ps.
        layout_mode
        if {[worst_slack -min] < $eco_hold_margin} {
            repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
        }
    } else {
        repair_limits

        # Timing is repaired only where the new wires broke it, that is
        # below the stage's setup margin, which allows for its optimism.
        # Hold cells go where the repair finds room, which can be far from
        # their loads, so slew and load are repaired once more after them.
        functional_mode
        if {[worst_slack -max] < $eco_setup_margin} {
            repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
        }
        layout_mode
        if {[worst_slack -min] < 0} {
            repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
            repair_limits
        }
    }

    # placement and routes of the changed cells
    place_changed_cells $before
    reroute_changed_nets $before $signatures
    global_route -end_incremental
    detailed_route -output_drc $out/drc_$round.rpt -verbose 1

    # The router cures antennas with diodes and jumpers at the end of its
    # own run. repair_antennas inside an incremental session judges the
    # global routes instead, where it found 906 faults on a clean detailed
    # route and its 355 diodes left the router at 477 violations. The nets
    # that the router leaves run into bank pins or over banks, where no
    # row is near for a diode, so their gates get strong buffers as in the
    # route stage.
    set antenna_nets [check_antennas]
    for {set pass 1} {$antenna_nets > 0 && $pass <= $eco_antenna_rounds} {incr pass} {
        set placed [cell_snapshot]
        set placed_signatures [net_signatures]
        global_route -start_incremental
        set antenna_fixes [buffer_antenna_gates]
        place_changed_cells $placed
        reroute_changed_nets $placed $placed_signatures
        global_route -end_incremental
        detailed_route -output_drc $out/drc_$round.rpt -verbose 1
        set antenna_nets [check_antennas]
        puts "repair  round $round  $antenna_fixes gates buffered against antennas, $antenna_nets antenna nets left"
    }
    set route_violations [route_violations $out/drc_$round.rpt]
    puts "repair  round $round ($kind)  router violations $route_violations  antenna nets $antenna_nets"
    if {$route_violations > 0} {
        fail "$route_violations router violations after round $round"
    }

    filler_placement $fill_cells
    connect_supplies
    report_changes $before

    read_extracted
    set violators [report_limits round_$round]
    report_slack round_$round
}

# ----------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------

check_cell_placement
check_supplies
save_stage 5_3_repair

functional_mode
report_checks -path_delay max -group_path_count 3 -format end -digits 3
layout_mode
report_checks -path_delay min -group_path_count 3 -format end -digits 3
