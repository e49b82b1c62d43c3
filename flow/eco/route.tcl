# ----------------------------------------------------------------------
# route.tcl  Route, fill and database of the ECO
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/regions.tcl
source $flow_dir/lib/antenna.tcl
set_thread_count $threads
set ::clock_tree_built 1
open_stage 3_stitch {slow fast}
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set out $eco_dir/6_finish
file mkdir $out

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# Every signal net is routed again from a fresh global route with the
# route stage's adjustments, for a detailed route from its guides. Clock
# nets keep their wires.
proc reroute_signal_nets {} {
    set cleared 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $::route_iterations
    return $cleared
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

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The spine's mouths between the bank rows carry more nets than tracks on
# the global routes, and the base's detailed route packed them from the
# guides of the whole design. The changed nets alone, routed through them
# again among the base's wires, left 107 violations there (run 22), so
# every signal net is routed again, globally and in detail, as in the
# base's own stages. The clock nets keep their wires.
set names {}
foreach net [[block] getNets] {
    if {[marked $net eco_reroute]} {
        lappend names [$net getName]
    }
}

# The base's router saw the contacts that the cells' abstracts lack as
# blockages, and so does the ECO's.
block_hidden_contacts

set cleared [reroute_signal_nets]
puts "route  [llength $names] nets changed, $cleared signal wires removed and routed again"

# ----------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------

# Wires of the base can shut a changed pin in, which stops the router
# before it starts (DRT-0073). The wires of every net on the cells around
# such a pin are then routed again with it, in a box that grows each round.
proc unblock_pin {pin_name reach} {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin]} {
        fail "cannot read the pin $pin_name"
    }
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no cell $inst_name"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [dbu $reach]}]
    set y0 [expr {[$box yMin] - [dbu $reach]}]
    set x1 [expr {[$box xMax] + [dbu $reach]}]
    set y1 [expr {[$box yMax] + [dbu $reach]}]
    set nets {}
    foreach other [[block] getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    global_route -start_incremental
    dict for {name net} $nets {
        mark_reroute $net
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    puts "route  [dict size $nets] nets around $pin_name routed again"
}

proc route_changed_nets {} {
    set out $::eco_dir/6_finish
    for {set round 0} {$round < $::eco_access_rounds} {incr round} {
        utl::teeStringBegin
        set status [catch {detailed_route -output_drc $out/drc.rpt -verbose 1 {*}$::eco_route_options} message]
        set text [utl::teeStringEnd]
        if {!$status} {
            return
        }
        if {![regexp {DRT-0073\] No access point for (\S+) } $text -> pin_name]} {
            fail "detailed route: $message"
        }
        unblock_pin $pin_name [expr {$::eco_access_reach * (1 << $round)}]
    }
    fail "detailed route: pins without access after $::eco_access_rounds rounds"
}

route_changed_nets

# ----------------------------------------------------------------------
# Setup round
# ----------------------------------------------------------------------

# Routing every signal net again moves the wires that the base's last
# round sized its cells for: on run 22c's base the ECO's route took
# functional setup from +0.114 to -0.482 ns, on the claim arbiter's grant
# and held bits (run 23). As in that round, the cells of the paths below
# eco_setup_margin are sized and their pins swapped, which keeps every
# net, and hold is repaired where that leaves it below 0. Only the
# changed cells are legalized, and only their nets are routed again. The
# new routes also leave more pins over the slew limit at the slow corner
# than the base has, but sizing their 70 drivers up as in the base's
# sizing round changed 196 nets at the spine's mouths between bank rows 1
# and 2, and their route there left 222 violations (run 23), so the round
# sizes for setup alone. The repair also moves a few cells that it does
# not size, by a site or so (_21586_ on run 23's ECO), so every cell whose
# size or place changed is legalized, routed again and written to
# setup_sized.rpt, in the form of the stitch stage's base_sized.rpt, for
# the frozen table.
proc route_violation_count {} {
    set channel [open $::eco_dir/6_finish/drc.rpt]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

proc read_route_parasitics {} {
    foreach corner {fast slow} {
        extract_parasitics -ext_model_file [dict get $::extraction_rules $corner]
        write_spef $::out/setup_round.$corner.spef
        read_spef -corner $corner $::out/setup_round.$corner.spef
    }
}

proc cell_places {} {
    set places {}
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc pin_sets {} {
    set sets {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        dict set sets [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    return $sets
}

set setup_report [open $out/setup_sized.rpt w]
if {[route_violation_count]} {
    puts "route  the route is open, so no setup round is made"
} else {
    read_route_parasitics
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set setup_slack [worst_slack -max]
    puts [format "route  functional setup after the route %.3f ns" $setup_slack]
    if {$setup_slack < $eco_setup_margin} {
        set_dont_use $dont_use
        set_placement_padding -masters $padded_cells -left 1 -right 1
        remove_fillers
        set places [cell_places]
        set pins [pin_sets]
        global_route -start_incremental
        repair_timing -setup -setup_margin $eco_setup_margin -sequence {size swap} -skip_last_gasp
        unset_case_analysis [get_ports {scan_en test_mode}]
        if {[worst_slack -min] < 0} {
            repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
        }

        # legalize the new and resized cells alone
        set locked {}
        set changed {}
        foreach inst [[block] getInsts] {
            set name [$inst getName]
            if {![dict exists $places $name]} {
                mark $inst eco_added
                lappend changed $inst
            } elseif {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
                lappend changed $inst
            } elseif {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_cell_placement

        set nets {}
        set added 0
        foreach inst $changed {
            set name [$inst getName]
            if {[dict exists $places $name]} {
                lassign [dict get $places $name] old x0 y0
                lassign [$inst getLocation] x y
                puts $setup_report [list sized $name $old [[$inst getMaster] getName] \
                    [expr {($x - $x0) / [dbu $site_width]}] [expr {($y - $y0) / [dbu $row_height]}]]
            } else {
                incr added
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
        dict for {name ids} [pin_sets] {
            if {![dict exists $pins $name] || [dict get $pins $name] ne $ids} {
                dict set nets $name [[block] findNet $name]
            }
        }
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        connect_supplies
        global_route -end_incremental
        route_changed_nets
        puts "route  setup round: [expr {[llength $changed] - $added}] cells resized or moved, $added added, [dict size $nets] nets routed again"
    } else {
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
}
close $setup_report

# Antenna buffers go only onto a closed route. On run 22's base the route
# left violations at the spine's mouths between the bank rows, and the
# buffers had no room there with every other cell locked, so that the
# legalizer stopped (DPL-0036). The stage then ends with the route as it
# is, for sign-off to judge.
set route_violations [route_violation_count]
set antenna_tries [expr {$route_violations ? 0 : $eco_antenna_tries}]
if {$route_violations} {
    puts "route  $route_violations router violations left, so no antenna buffers are added"
}

# A gate still over an antenna ratio gets the base's strong buffer. The
# buffer is legalized with every other cell locked, and its nets are
# routed as the patch's were.
for {set round 0} {$round < $antenna_tries} {incr round} {
    global_route -start_incremental

    # The base's fill covers every free site. The rows are filled again
    # below.
    remove_fillers
    array unset before
    foreach inst [[block] getInsts] {
        set before([$inst getName]) 1
    }
    set antenna_fixes [buffer_antenna_gates]
    if {!$antenna_fixes} {
        global_route -end_incremental
        break
    }
    set buffers {}
    set locked {}
    foreach inst [[block] getInsts] {
        if {![info exists before([$inst getName])]} {
            lappend buffers $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # The legalizer found no room for the antenna buffers with every other
    # cell locked, with the base's fill in place or out (DPL-0036, run 23),
    # so each buffer outside a fence is first put on the nearest free span
    # of a row.
    foreach inst $buffers {
        if {[$inst getGroup] ne "NULL"} continue
        lassign [$inst getLocation] x y
        set place {}
        foreach reach {150.0 300.0 600.0} {
            set place [free_site_near $x $y [[$inst getMaster] getWidth] $inst $reach]
            if {[llength $place]} break
        }
        if {![llength $place]} {
            fail "no free row near [$inst getName] at [microns $x] [microns $y] um"
        }
        lassign $place px py orient
        $inst setOrient $orient
        $inst setLocation $px $py
        puts [format "route  %s put at %.2f %.2f um" [$inst getName] [microns $px] [microns $py]]
    }
    set_placement_padding -masters $padded_cells -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $buffers {
        mark $inst eco_added
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    connect_supplies
    global_route -end_incremental
    route_changed_nets
    puts "route  antenna round [expr {$round + 1}]: $antenna_fixes gates buffered"
}

# ----------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------

filler_placement -prefix $eco_fill_prefix $fill_cells
connect_supplies
check_cell_placement
set antenna_nets [check_antennas]
check_supplies
puts "route  antenna nets $antenna_nets"

# Extraction drops the router's patches, so the database and the DEF are
# written before it.
unblock_hidden_contacts
save_stage 6_finish

# ----------------------------------------------------------------------
# Parasitics, timing and hand-off netlist
# ----------------------------------------------------------------------

# Each corner takes its own extraction rules; the slow corner's SPEF is
# the one kept. Extraction refuses a route with shorts (RCX-0577), so an
# open route gets no SPEF.
if {$route_violations} {
    puts "route  no parasitics: the route is open"
} else {
    foreach corner {fast slow} {
        extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
        write_spef $out/$design.spef
        read_spef -corner $corner $out/$design.spef
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}
report_utilization

write_verilog -remove_cells [concat $fill_cells $decap_cells [list $tap_cell]] $out/$design.v
write_sdc $out/$design.sdc
