# ----------------------------------------------------------------------
# regions.tcl  Placement regions of the units, and their fences
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

# Region of a named instance, or "" for a cell that the flat netlist left
# without a module path. Configuration registers stand with the unit that
# reads them: a channel's own (pedestal and threshold, 12 bits a channel,
# and its enable) in that channel, where the threshold's adder follows
# them, and the trigger window and the age limit in the north, where
# adders of about 8 ns follow them. The timestamp's pair count, which the
# packers read, and the segment pool, which the claim arbiter reads in the
# same cycle, stand at the foot.
proc region_of_name {name} {
    set name [string map {\\ ""} $name]
    switch -regexp -matchvar match -- $name {
        {^g_channel\[(\d+)\]\.u_(?:frontend|history|window)\.} { return channel_[lindex $match 1] }
        {^g_channel\[\d+\]\.u_packer\.}                       { return foot }
        {^u_crossbar\.g_bank\[(\d+)\]\.}                      { return write_[lindex $match 1] }
        {^u_crossbar\.}                                       { return foot }
        {^u_bank_claim\.}                                     { return foot }
        {^u_segment_pool\.}                                   { return foot }
        {^u_timestamp\.}                                      { return foot }
        {^g_bank\[(\d+)\]\.u_bank\.read_data}                 { return read_[lindex $match 1] }
        {^u_segment_manager\.}                                { return north }
        {^u_readout\.}                                        { return north }
        {^u_registers\.(?:pedestal|threshold)\[(\d+)\]}       { return channel_[expr {[lindex $match 1] / 12}] }
        {^u_registers\.channel_enable\[(\d+)\]}               { return channel_[lindex $match 1] }
        {^u_registers\.(?:trigger_before|trigger_after|age_samples)\[} { return north }
        {^u_registers\.}                                      { return west }
        {^u_ahb\.}                                            { return west }
        {^u_reset_sync\.}                                     { return west }
    }
    return ""
}

# The crossbar's output registers stand beside their banks, and the
# multiplexers that feed them must stay at the foot with the packers, or
# the buses would cross the spine eight times over. These registers lend their region to
# no other cell.
proc anchor_only {region} {
    return [string match write_* $region]
}

# ----------------------------------------------------------------------
# Labels by connectivity
# ----------------------------------------------------------------------

proc placeable {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}}]
}

# Clocks, resets, scan enable and constants would pull everything into
# one region, so only signal nets of up to fanout_limit pins count.
proc label_net {net fanout_limit} {
    if {[$net getSigType] ne "SIGNAL"} { return 0 }
    return [expr {[$net getITermCount] <= $fanout_limit}]
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Every cell takes the region of the registers it feeds, ring by ring back
# from the named registers. What feeds only anchored registers (the
# crossbar multiplexers) takes the region of what drives it, and the rest
# that of any neighbour. The read return, from the capture registers to
# the readout, stays free, so that its multiplexers stand in the gaps
# between the banks and one word travels up the spine, not eight. Returns
# a dict region -> instances.
proc label_cells {fanout_limit} {
    set unlabeled 0
    foreach inst [[block] getInsts] {
        if {![placeable $inst]} continue
        set region [region_of_name [$inst getName]]
        if {$region ne ""} {
            set label($inst) $region
        } else {
            incr unlabeled
        }
    }
    set named_cells [array names label]

    # read return
    set sources [lmap inst $named_cells {expr {[string match read_* $label($inst)] ? $inst : [continue]}}]
    set frontier [neighbours $sources loads label $fanout_limit]
    while {[llength $frontier]} {
        foreach inst $frontier {
            set label($inst) FREE
        }
        set frontier [neighbours $frontier loads label $fanout_limit]
    }

    set by_loads   [spread_labels label loads $fanout_limit]
    set by_drivers [spread_labels label drivers $fanout_limit]
    set by_any     [spread_labels label any $fanout_limit]
    set moved      [smooth_labels label $named_cells $fanout_limit]

    set regions {}
    foreach inst [array names label] {
        if {$label($inst) ne "FREE"} {
            dict lappend regions $label($inst) $inst
        }
    }
    set free [expr {$unlabeled - $by_loads - $by_drivers - $by_any}]
    puts "labels  [llength $named_cells] named, $by_loads by loads, $by_drivers by drivers,\
          $by_any by neighbours, $free free, $moved moved"
    return $regions
}

# One ring at a time, each unlabeled cell beside labeled ones (its loads,
# its drivers or any) takes the region that most of them have. Returns
# the number of cells labeled.
proc spread_labels {label_array direction fanout_limit} {
    upvar $label_array label
    set reverse [dict get {loads drivers drivers loads any any} $direction]
    set frontier [neighbours [array names label] $reverse label $fanout_limit]
    set count 0
    while {[llength $frontier]} {
        set decided {}
        foreach inst $frontier {
            set votes [votes_of $inst $direction label $fanout_limit]
            if {[dict size $votes]} {
                lappend decided $inst [best_region $votes]
            }
        }
        if {![llength $decided]} break
        set grown {}
        foreach {inst region} $decided {
            set label($inst) $region
            lappend grown $inst
        }
        incr count [llength $grown]
        set frontier [neighbours $grown $reverse label $fanout_limit]
    }
    return $count
}

# Logic that serves several regions, such as the claim arbiter between the
# windows, the bank table and the descriptors, first takes the region of
# its nearest registers and zigzags between regions. Each labeled cell then
# takes the region that most of its neighbours have, round after round.
# Named cells and the read return keep theirs. Returns the changes made.
proc smooth_labels {label_array named_cells fanout_limit {rounds 8}} {
    upvar $label_array label
    foreach inst $named_cells {
        set fixed($inst) 1
    }
    set cells [lmap inst [array names label] {
        expr {[info exists fixed($inst)] || $label($inst) eq "FREE" ? [continue] : $inst}
    }]
    set changes 0
    for {set round 0} {$round < $rounds} {incr round} {
        set decided {}
        foreach inst $cells {
            set votes [dict merge [list $label($inst) 0] [votes_of $inst any label $fanout_limit]]
            set tally [tally_votes $votes]
            set best  [best_region $votes]
            if {[dict get $tally $best] > [dict get $tally $label($inst)]} {
                lappend decided $inst $best
            }
        }
        if {![llength $decided]} break
        foreach {inst region} $decided {
            set label($inst) $region
        }
        incr changes [expr {[llength $decided] / 2}]
    }
    return $changes
}

# Regions of the labeled neighbours in one direction, one vote a pin.
proc votes_of {inst direction label_array fanout_limit} {
    upvar $label_array label
    set votes {}
    foreach other [neighbours [list $inst] $direction label $fanout_limit 1] {
        if {![info exists label($other)]} continue
        set region $label($other)
        if {$region eq "FREE" || [anchor_only $region]} continue
        dict incr votes $region
    }
    return $votes
}

# Logic with wires into two or more channels serves them all (bank claims,
# shared decodes), so there the channels' votes count for the foot as
# well, which lies between the channels.
proc tally_votes {votes} {
    set channel_votes 0
    set channels 0
    dict for {region count} $votes {
        if {[string match channel_* $region]} {
            incr channel_votes $count
            incr channels
        }
    }
    if {$channels >= 2} {
        dict incr votes foot $channel_votes
    }
    return $votes
}

proc best_region {votes} {
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 [tally_votes $votes]]] 0]
}

# Movable cells on label nets of the instances: the cells they drive
# (loads), the cells that drive them (drivers) or both (any). Only the
# unlabeled ones, or with all set, every one once a pin.
proc neighbours {insts direction label_array fanout_limit {all 0}} {
    upvar $label_array label
    set found {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {$direction eq "loads" && ![$iterm isOutputSignal]} continue
            if {$direction eq "drivers" && ![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![label_net $net $fanout_limit]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![placeable $neighbour]} continue
                if {$direction eq "loads" && ![$other isInputSignal]} continue
                if {$direction eq "drivers" && ![$other isOutputSignal]} continue
                if {$all} {
                    lappend found $neighbour
                } elseif {![info exists label($neighbour)]} {
                    dict set found $neighbour 1
                }
            }
        }
    }
    return [expr {$all ? $found : [dict keys $found]}]
}

# ----------------------------------------------------------------------
# Boxes (microns, {x0 y0 x1 y1})
# ----------------------------------------------------------------------

proc subtract_box {boxes hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set result {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend result $box
            continue
        }
        set cy0 [expr {max($y0, $hy0)}]
        set cy1 [expr {min($y1, $hy1)}]
        if {$hy0 > $y0} { lappend result [list $x0 $y0 $x1 $hy0] }
        if {$hy1 < $y1} { lappend result [list $x0 $hy1 $x1 $y1] }
        if {$hx0 > $x0} { lappend result [list $x0 $cy0 $hx0 $cy1] }
        if {$hx1 < $x1} { lappend result [list $hx1 $cy0 $x1 $cy1] }
    }
    return $result
}

proc subtract_boxes {boxes holes} {
    foreach hole $holes {
        set boxes [subtract_box $boxes $hole]
    }
    return $boxes
}

proc box_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
    }
    return $area
}

# Box edges on whole sites and rows of the core, rounded to the nearest,
# or outwards for a keep-out. Boxes that share an edge keep sharing it.
proc snap_box {box {outwards 0}} {
    lassign $box x0 y0 x1 y1
    set ox $::core_origin_x
    set oy $::core_origin_y
    set site $::site_width
    set row $::row_height
    if {$outwards} {
        set x0 [expr {$ox + floor(($x0 - $ox) / $site + 1e-6) * $site}]
        set x1 [expr {$ox + ceil(($x1 - $ox) / $site - 1e-6) * $site}]
        set y0 [expr {$oy + floor(($y0 - $oy) / $row + 1e-6) * $row}]
        set y1 [expr {$oy + ceil(($y1 - $oy) / $row - 1e-6) * $row}]
    } else {
        set x0 [expr {$ox + round(($x0 - $ox) / $site) * $site}]
        set x1 [expr {$ox + round(($x1 - $ox) / $site) * $site}]
        set y0 [expr {$oy + round(($y0 - $oy) / $row) * $row}]
        set y1 [expr {$oy + round(($y1 - $oy) / $row) * $row}]
    }
    return [list $x0 $y0 $x1 $y1]
}

proc box_dbu {box} {
    return [lmap value $box {dbu $value}]
}

# ----------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------

# One exclusive region for each fence, over its boxes (dbu), with its
# cells as the group. Cells of no group stay outside every fence.
proc make_fence {name boxes insts} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $group
}

# Area of a rectangle (dbu) that placement blockages withhold, in part
# where they allow a density.
proc blocked_area {rect} {
    lassign $rect x0 y0 x1 y1
    set area 0.0
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx <= 0 || $dy <= 0} continue
        set density [$blockage getMaxDensity]
        set kept [expr {$density > 0 ? $density / 100.0 : 0.0}]
        set area [expr {$area + double($dx) * $dy * (1.0 - $kept)}]
    }
    return $area
}

# Distance from a point to a rectangle, both in dbu.
proc rect_distance {x y rect} {
    lassign $rect x0 y0 x1 y1
    return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# The placer spreads a region's cells over the bounding box of its boxes,
# and the T-shaped regions lost cells over the banks inside that box.
# After a first placement, each box of a region becomes a region of its
# own. Its cells go to the nearest box with room, those standing inside
# a box first, so that a thin box beside a bank is not overfilled. Slivers
# left by the register boxes get no cells, and no box is filled beyond
# split_fill_limit, because taps take a larger share of small boxes.
proc split_fences {} {
    set split 0
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set rects [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        if {[llength $rects] < 2} continue
        set name [$group getName]
        set members [$group getInsts]
        foreach inst $members {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region

        set used 0.0
        foreach inst $members {
            set used [expr {$used + [inst_area $inst]}]
        }
        set total 0.0
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
        }
        set fill [expr {min($::split_fill_limit, $used / $total + 0.05)}]
        set smallest [expr {$::split_box_min * [[block] getDbUnitsPerMicron] ** 2}]
        set index 0
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
            set room($index) [expr {$area < $smallest ? 0.0 : ($area - [blocked_area $rect]) * $fill}]
            incr index
        }

        set order {}
        foreach inst $members {
            lassign [inst_centre $inst] x y
            set ranked {}
            set index 0
            foreach rect $rects {
                lappend ranked [list [rect_distance $x $y $rect] $index]
                incr index
            }
            set ranked [lsort -integer -index 0 $ranked]
            lappend order [list [lindex $ranked 0 0] $inst $ranked]
        }
        set parts {}
        foreach item [lsort -integer -index 0 $order] {
            lassign $item - inst ranked
            set area [inst_area $inst]
            set chosen [lindex $ranked 0 1]
            foreach choice $ranked {
                if {$room([lindex $choice 1]) >= $area} {
                    set chosen [lindex $choice 1]
                    break
                }
            }
            set room($chosen) [expr {$room($chosen) - $area}]
            dict lappend parts $chosen $inst
        }

        set index 0
        foreach rect $rects {
            if {[dict exists $parts $index]} {
                make_fence ${name}_$index [list $rect] [dict get $parts $index]
            }
            incr index
        }
        incr split
        array unset room
    }
    puts "regions  $split regions split into one box each"
}

# The boxes that split_fences made of one fence become one fence again
# for legalization on a routed layout. Some boxes are thin strips beside a
# bank row, and the cells that repair adds or grows in one (foot_2 at 103%
# of its rows in run 13) then find room in the boxes beside it.
proc rejoin_fences {names} {
    foreach name $names {
        set parts {}
        foreach group [[block] getGroups] {
            if {[regexp "^${name}_\\d+\$" [$group getName]] && [$group getRegion] ne "NULL"} {
                lappend parts $group
            }
        }
        if {[llength $parts] < 2} continue
        set boxes {}
        set members {}
        foreach group $parts {
            set region [$group getRegion]
            foreach box [$region getBoundaries] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach inst [$group getInsts] {
                $group removeInst $inst
                lappend members $inst
            }
            odb::dbGroup_destroy $group
            odb::dbRegion_destroy $region
        }
        make_fence $name $boxes $members
        puts "regions  [llength $parts] boxes of $name joined again, [llength $members] cells"
    }
}

# Hold repair's cells go where a fence has room, which left one driving
# bank 0's write data and a scan input 460 um from both its driver and its
# loads (run 10: 6.0 ns of slew, 382 fF and the one antenna fault), and 48
# hold cells in all with no pin of theirs within 100 um. Each hold cell
# with no pin within hold_cell_reach moves to the median of its pins, and
# leaves a fence that does not hold that point, so that it joins the
# nearest fence with room when it is legalized. Antenna diodes do not
# count as pins, and those on the moved cells' nets are removed, since
# they stand along the old wires and would hold the new ones there; the
# routed nets are checked for antennas again.
#
# Tried and left out (run 13): moving the cells of setup repair as well
# took setup to -1.13 ns, where a remapped gate left its load behind, and
# leaving other hold cells' pins out of the median, so that a chain would
# follow its ends, took it to -1.63 ns.
proc relocate_hold_cells {} {
    set reach [dbu $::hold_cell_reach]
    set moved 0
    set diodes {}
    foreach inst [[block] getInsts] {
        if {![string match hold* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [inst_centre $inst] cx cy
        set xs {}
        set ys {}
        set nearest ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [[$cell getMaster] getName] eq $::antenna_cell} continue
                lassign [$other getAvgXY] ok x y
                if {!$ok} {
                    lassign [inst_centre $cell] x y
                }
                lappend xs $x
                lappend ys $y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        if {$nearest eq "" || $nearest <= $reach} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set middle [expr {[llength $xs] / 2}]
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $xs $middle] - [$master getWidth] / 2}] \
                          [expr {[lindex $ys $middle] - [$master getHeight] / 2}]
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[[$cell getMaster] getName] eq $::antenna_cell} {
                    dict set diodes [$cell getName] $cell
                }
            }
        }
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            set inside 0
            foreach box [[$group getRegion] getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                $group removeInst $inst
            }
        }
        incr moved
    }
    dict for {name cell} $diodes {
        odb::dbInst_destroy $cell
    }
    puts "regions  $moved hold cells with no pin within $::hold_cell_reach um moved to the middle of their pins, [dict size $diodes] diodes removed"
}

# A cell that repair, scan or the tree puts down joins the nearest fence
# with room for it, or the legalizer would carry it to the nearest free
# rows, which can be the spine hundreds of microns away. A cell that
# stands on rows outside every fence stays free while those rows have
# room, as do repeaters on the buses between regions. Repair after global
# routing once dropped over a thousand buffers on the few free rows of the
# read gap beside the channel. A cell in the routing channel or a bank's
# halo, where there are no rows, joins the nearest fence too. A fence counts as full at
# fence_fill of its rows.
proc join_regions {{fence_fill 0.9}} {
    set places {}
    set fenced {}
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set room($group) 0.0
        foreach box [$region getBoundaries] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend places [concat $rect [list $group]]
            lappend fenced $rect
            set room($group) [expr {$room($group) + double([$box dx]) * [$box dy]}]
        }
        set room($group) [expr {$room($group) * $fence_fill}]
    }
    set halo [dbu $::bank_halo]
    foreach inst [bank_instances] {
        set box [$inst getBBox]
        lappend fenced [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    lappend fenced {*}[channel_boxes]
    set core [[block] getCoreArea]
    set free_count 0
    foreach rect [subtract_boxes [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] $fenced] {
        lappend places [concat $rect [list free_$free_count]]
        lassign $rect x0 y0 x1 y1
        set room(free_$free_count) [expr {double($x1 - $x0) * ($y1 - $y0) * $fence_fill}]
        incr free_count
    }

    # rows already taken by taps and by each fence's cells
    foreach inst [[block] getInsts] {
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            set room($group) [expr {$room($group) - [inst_area $inst]}]
        } elseif {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            lassign [$inst getLocation] x y
            foreach place $places {
                lassign $place x0 y0 x1 y1 group
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set room($group) [expr {$room($group) - [inst_area $inst]}]
                    break
                }
            }
        }
    }

    set row_spans [row_spans]
    set joined 0
    set passed 0
    set fed 0
    foreach inst [[block] getInsts] {
        if {![placeable $inst] || [$inst getGroup] ne "NULL"} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set group [write_port_group $inst]
        if {$group ne "NULL" && $room($group) >= [inst_area $inst]} {
            $group addInst $inst
            set room($group) [expr {$room($group) - [inst_area $inst]}]
            incr fed
            continue
        }
        lassign [inst_centre $inst] x y
        set area [inst_area $inst]
        set ranked [lmap place $places {list [rect_distance $x $y [lrange $place 0 3]] [lindex $place 4]}]
        set on_rows [on_rows $row_spans $x $y]
        foreach choice [lsort -integer -index 0 $ranked] {
            set group [lindex $choice 1]
            if {[string match free_* $group]} {
                if {[lindex $choice 0] == 0 && $on_rows && $room($group) >= $area} {
                    set room($group) [expr {$room($group) - $area}]
                    break
                }
                continue
            }
            if {$room($group) >= $area} {
                $group addInst $inst
                set room($group) [expr {$room($group) - $area}]
                incr joined
                break
            }
            incr passed
        }
    }
    puts "regions  $joined new cells joined the nearest fence with room, $passed full fences passed,\
          $fed joined the registers at port 0"
}

# Rows by their bottom edge: a dict y -> {x0 x1 ...} in dbu.
proc row_spans {} {
    set spans {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [$box xMin] [$box xMax]
    }
    return $spans
}

proc on_rows {spans x y} {
    dict for {bottom ranges} $spans {
        if {$y < $bottom || $y >= $bottom + [dbu $::row_height]} continue
        foreach {x0 x1} $ranges {
            if {$x >= $x0 && $x < $x1} { return 1 }
        }
    }
    return 0
}

# Hold repair puts delay cells between the crossbar's output registers and
# port 0, and the nearest fence to where it drops them can be a read box
# across the bank, and with no free row near the bank's lower edge, a read
# gap 400 um away. A cell on a chain of one-input cells from a register of
# a port 0 box to port 0 pins alone takes that box's group.
proc write_port_group {inst} {
    set cell $inst
    for {set step 0} {$step < 8} {incr step} {
        set loads [single_input_loads $cell]
        if {$loads eq "banks"} break
        if {[llength $loads] != 1} { return NULL }
        set cell [lindex $loads 0]
    }
    if {$loads ne "banks"} { return NULL }
    set cell $inst
    for {set step 0} {$step < 8} {incr step} {
        set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} { return NULL }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return NULL }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set cell [$driver getInst]
        set group [$cell getGroup]
        if {$group ne "NULL"} {
            return [expr {[string match write_* [$group getName]] ? $group : "NULL"}]
        }
    }
    return NULL
}

# Loads of a cell's output: "banks" when every load is a pin of a bank's
# port 0, else the load cells with one signal input.
proc single_input_loads {inst} {
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1} { return {} }
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL"} { return {} }
    set cells {}
    set banks 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            if {![regexp {0(\[|$)} [[$iterm getMTerm] getName]]} { return {} }
            continue
        }
        set banks 0
        set inputs [lmap other [$load getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        if {[llength $inputs] != 1} { return {} }
        lappend cells $load
    }
    return [expr {$banks ? "banks" : $cells}]
}

# Fill of each fence: its cells over its rows less taps.
proc report_regions {} {
    set scale [expr {double([[block] getDbUnitsPerMicron]) ** 2}]
    set fences {}
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set rows($group) 0.0
        foreach box [$region getBoundaries] {
            set rows($group) [expr {$rows($group) + double([$box dx]) * [$box dy]}]
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
        set used($group) 0.0
        foreach inst [$group getInsts] {
            set used($group) [expr {$used($group) + [inst_area $inst]}]
        }
    }
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        lassign [$inst getLocation] x y
        foreach fence $fences {
            lassign $fence x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set rows($group) [expr {$rows($group) - [inst_area $inst]}]
                break
            }
        }
    }
    foreach group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [array names rows]] {
        puts [format "region %-10s cells %9.0f um2  rows %9.0f um2  fill %5.1f%%" [$group getName] \
            [expr {$used($group) / $scale}] [expr {$rows($group) / $scale}] [expr {100 * $used($group) / $rows($group)}]]
    }
}
