# ----------------------------------------------------------------------
# place.tcl  New cells placed beside the header muxes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/regions.tcl
set_thread_count $threads

read_physical_views
read_db [stage_file 1_patch odb]
file mkdir $eco_dir/2_place
set added [added_cells]
if {![llength $added]} {
    fail "the patch added no cells"
}

# ----------------------------------------------------------------------
# ECO area
# ----------------------------------------------------------------------

# The header mux is the packers' output stage: the slot registers of
# every channel. The area is their bounding box, and the floorplan's
# low-density box at the foot of the spine is reported beside it.
set header_cells {}
foreach inst [[block] getInsts] {
    if {[regexp {u_packer\.slot_} [$inst getName]]} {
        lappend header_cells $inst
    }
}
if {![llength $header_cells]} {
    fail "no packer slot registers found"
}
set xs [lsort -integer [lmap inst $header_cells {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $header_cells {lindex [$inst getLocation] 1}]]
set eco_area [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
puts [format "place  header mux of %d registers in %.1f %.1f %.1f %.1f um" \
    [llength $header_cells] {*}[lmap value $eco_area {microns $value}]]
set low_density {}
foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend low_density [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts [format "place  low-density box %.1f %.1f %.1f %.1f um" \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

proc count_inside {insts boxes} {
    set inside 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                incr inside
                break
            }
        }
    }
    return $inside
}

# ----------------------------------------------------------------------
# Start points
# ----------------------------------------------------------------------

# Each new cell starts on the placed cell of its data nets that lies
# nearest their mean, and joins that cell's fence, so that it starts on a
# row that it may use. The mean alone fell over a bank where a net had a
# hold buffer far away. New cells that wait on other new cells start in a
# later round. Clock, reset and scan pins pull nothing, since the stitch
# stage joins them to the nearest leaf of their tree. The register boxes
# beside the bank pins are no anchor while another cell is: they hold
# only their registers, and channel 6's flags found no room in one.
proc anchor_cell {inst} {
    set cells {}
    set base_cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in $::eco_tree_pins} continue
        set others [$net getITerms]
        if {[llength $others] > $::eco_pull_fanout} continue
        set base_net [expr {![string match $::eco_prefix* [$net getName]]}]
        foreach other $others {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
                lappend cells $cell
                if {$base_net && [$other isOutputSignal] && ![$iterm isOutputSignal]} {
                    lappend base_cells $cell
                }
            }
        }
    }
    if {![llength $cells]} {
        return ""
    }
    # A new cell that reads a net of the base from afar loads the base's
    # driver with the long wire: one that stood 348 um from its base net
    # slowed a base path by 0.8 ns (run 12), and one 250 um from a nand2_1
    # of the base took a flag path to -0.38 ns (run 13). The drivers of the
    # base nets that it reads pull first, so that the long wires fall on
    # the ECO's own nets, whose cells are sized for them.
    if {[llength $base_cells]} {
        set cells $base_cells
    }
    set sx 0
    set sy 0
    foreach cell $cells {
        lassign [$cell getLocation] x y
        incr sx $x
        incr sy $y
    }
    set mx [expr {$sx / [llength $cells]}]
    set my [expr {$sy / [llength $cells]}]
    set best ""
    foreach pass {boxes any} {
        foreach cell $cells {
            set group [$cell getGroup]
            if {$pass eq "boxes" && $group ne "NULL" && [regexp {^(write|read)_} [$group getName]]} continue
            lassign [$cell getLocation] x y
            set distance [expr {abs($x - $mx) + abs($y - $my)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set anchor $cell
            }
        }
        if {$best ne ""} break
    }
    return $anchor
}

set waiting $added
for {set round 0} {[llength $waiting] && $round < 10} {incr round} {
    set next {}
    foreach inst $waiting {
        set anchor [anchor_cell $inst]
        if {$anchor eq ""} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}[$anchor getLocation]
        $inst setPlacementStatus PLACED
        set group [$anchor getGroup]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
    }
    set waiting $next
}
if {[llength $waiting]} {
    fail "[llength $waiting] new cells have no placed neighbour, such as [[lindex $waiting 0] getName]"
}

puts "place  [count_inside $added [list $eco_area]] of [llength $added] new cells start inside the header mux's box"

# ----------------------------------------------------------------------
# Drive strength
# ----------------------------------------------------------------------

# Synthesis sized the new cells for its own estimate of their loads. Each
# is sized again for the span of its output nets from the start points,
# since a weak cell on a long net broke the slew limit.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

set resized 0
foreach inst $added {
    set span 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set span [expr {max($span, [net_span [$iterm getNet]])}]
        }
    }
    set wanted 1
    foreach {length drive} $eco_drive_spans {
        if {$span > $length} {
            set wanted $drive
        }
    }
    set name [[$inst getMaster] getName]
    regexp {^(.*)_(\d+)$} $name -> function drive
    if {$drive >= $wanted} continue
    foreach candidate [list $wanted [expr {2 * $wanted}]] {
        set master [[ord::get_db] findMaster "${function}_$candidate"]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr resized
            break
        }
    }
}
puts "place  $resized new cells sized up for their spans"

# ----------------------------------------------------------------------
# Room
# ----------------------------------------------------------------------

# Fill within a window around each start point is removed, and the route
# stage fills the gaps again. A cell that the legalizer cannot place gets
# a window twice as wide and tall in the next round.
set row [dbu $row_height]
foreach fill [[block] getInsts] {
    if {[[$fill getMaster] getName] in $fill_cells} {
        lappend fill_rows([expr {[lindex [$fill getLocation] 1] / $row}]) $fill
    }
}

proc clear_window {inst scale} {
    global fill_rows row report removed_fill
    lassign [dict get $::start_points $inst] x y
    set reach [expr {$scale * [dbu $::eco_window]}]
    set rows [expr {$scale * $::eco_window_rows}]
    set x0 [expr {$x - $reach}]
    set x1 [expr {$x + [[$inst getMaster] getWidth] + $reach}]
    for {set index [expr {$y / $row - $rows}]} {$index <= $y / $row + $rows} {incr index} {
        if {![info exists fill_rows($index)]} continue
        set kept {}
        foreach fill $fill_rows($index) {
            set box [$fill getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                puts $report "removed  [$fill getName] [[$fill getMaster] getName]"
                odb::dbInst_destroy $fill
                incr removed_fill
            } else {
                lappend kept $fill
            }
        }
        set fill_rows($index) $kept
    }
}

set start_points {}
foreach inst $added {
    dict set start_points $inst [$inst getLocation]
}
set removed_fill 0
set report [open $eco_dir/2_place/place.rpt w]
foreach inst $added {
    clear_window $inst 1
}

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Every cell of the base is locked, so that the legalizer moves only the
# new ones, and those that were placed are freed again after.
set start {}
foreach inst [[block] getInsts] {
    if {[marked $inst eco_added]} continue
    dict set start [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        mark $inst eco_locked
    }
}

# A unit's fence can be split into boxes, and a small box beside a bank
# row had no room for channel 6's flags. A cell that finds no room moves
# to the largest box of its unit's fence. Only the fences of
# rejoined_fences are split so; channel_7 is a unit of its own, and
# taking channel_0 to channel_7 for boxes of one fence sent a cell of
# channel 7 to channel 3's fence on run 17b's base, where it found no
# room within reach in any round.
proc roomiest_sibling {group} {
    if {![regexp {^(.*)_\d+$} [$group getName] -> unit] || $unit ni $::rejoined_fences} {
        return $group
    }
    set best $group
    set best_area -1
    foreach other [[block] getGroups] {
        if {![string match ${unit}_* [$other getName]] || [$other getRegion] eq "NULL"} continue
        set area 0
        foreach box [[$other getRegion] getBoundaries] {
            set area [expr {$area + double([$box dx]) * [$box dy]}]
        }
        if {$area > $best_area} {
            set best_area $area
            set best $other
        }
    }
    return $best
}

set_placement_padding -masters $padded_cells -left 1 -right 1
for {set round 1} {$round <= $eco_place_rounds} {incr round} {
    dict for {inst point} $start_points {
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
    }
    utl::teeStringBegin
    set status [catch {detailed_placement} message]
    set text [utl::teeStringEnd]
    set failed {}
    if {$status} {
        set failed [lmap {- name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $text] {set name}]
        if {![llength $failed]} {
            fail "legalization: $message"
        }
        set failed [lmap name $failed {[block] findInst $name}]
    } else {
        dict for {inst point} $start_points {
            lassign $point x0 y0
            lassign [$inst getLocation] x y
            if {abs($x - $x0) + abs($y - $y0) > [dbu $eco_max_displacement]} {
                lappend failed $inst
            }
        }
    }
    if {![llength $failed]} break
    if {$round == $eco_place_rounds} {
        fail "legalization: [llength $failed] cells found no room within $eco_max_displacement um, such as [[lindex $failed 0] getName]"
    }
    foreach inst $failed {
        clear_window $inst [expr {1 << $round}]
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            set sibling [roomiest_sibling $group]
            if {$sibling ne $group} {
                $group removeInst $inst
                $sibling addInst $inst
            }
        }
    }
    puts "place  round $round: [llength $failed] cells found no room nearby, their windows grow"
}
close $report
puts "place  $removed_fill fill cells removed"
foreach inst [[block] getInsts] {
    if {[marked $inst eco_locked]} {
        $inst setPlacementStatus PLACED
        odb::dbProperty_destroy [odb::dbBoolProperty_find $inst eco_locked]
    }
}
check_cell_placement

set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        mark_reroute [$iterm getNet]
    }
}
puts "place  [llength $added] new cells placed, $moved cells of the base moved,\
      [count_inside $added [list $eco_area]] in the header mux's box and [count_inside $added $low_density] in the low-density box"
if {$moved > 0} {
    fail "$moved cells of the base moved although they were locked"
}

connect_supplies
save_stage 2_place
