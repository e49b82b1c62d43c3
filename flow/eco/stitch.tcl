# ----------------------------------------------------------------------
# stitch.tcl  New flops on clock leaves and scan chains
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/sizing.tcl
set_thread_count $threads

read_physical_views
read_db [stage_file 2_place odb]
read_connections patched $patched_connections

set new_flops {}
foreach inst [added_cells] {
    if {[is_scan_flop $inst]} {
        lappend new_flops $inst
    }
}
puts "stitch  [llength $new_flops] new flops"

# ----------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------

# Root of a clock or reset pin: the port, clock gate or reset register
# output that its net comes from through the tree's buffers, as PORT or
# CELL/PIN. Repair puts buffers and delay cells on the reset trunks too,
# so those are walked through as well.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {__(clkbuf|buf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [net_of $inst A]
    }
    return ""
}

# The same root in the patched netlist, where clocks come straight from
# their port or gate.
proc patched_clock_root {name} {
    global pins driver
    set net [dict get $pins(patched,$name) CLK]
    if {![info exists driver(patched,$net)]} {
        fail "the clock of $name has no driver in the patched netlist"
    }
    lassign $driver(patched,$net) kind cell pin
    return [expr {$kind eq "port" ? $cell : "$cell/$pin"}]
}

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] ox oy
    return [expr {abs($x - $ox) + abs($y - $oy)}]
}

# ----------------------------------------------------------------------
# Clock leaves and scan enable
# ----------------------------------------------------------------------

# A new flop takes the leaf net of the nearest flop of the base on the
# same root, and that flop's scan enable, so no buffer is added to either
# tree.
set flops_by_root {}
foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst] || [marked $inst eco_added]} continue
    set root [clock_root [net_of $inst CLK]]
    if {$root ne ""} {
        dict lappend flops_by_root $root $inst
    }
}

file mkdir $eco_dir/3_stitch
set report [open $eco_dir/3_stitch/stitch.rpt w]
foreach inst $new_flops {
    set root [patched_clock_root [$inst getName]]
    if {![dict exists $flops_by_root $root]} {
        fail "no flop of the base is clocked from $root"
    }
    set nearest ""
    foreach other [dict get $flops_by_root $root] {
        set length [distance $inst $other]
        if {$nearest eq "" || $length < $best} {
            set nearest $other
            set best $length
        }
    }
    set leaf [net_of $nearest CLK]
    set enable [net_of $nearest SCE]
    [iterm_of $inst CLK] connect $leaf
    [iterm_of $inst SCE] connect $enable
    mark_reroute $leaf
    mark_reroute $enable
    puts $report [format "clock    %-60s %-30s %s %.1f um" [$inst getName] [$leaf getName] [$enable getName] [microns $best]]

    # The patch joins a reset to whichever net of the base carries it.
    # The nearest flop on the same reset lends its leaf instead.
    foreach pin {RESET_B SET_B} {
        set iterm [iterm_of $inst $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set reset_root [clock_root [$iterm getNet]]
        set nearest_reset ""
        foreach other [dict get $flops_by_root $root] {
            set other_iterm [iterm_of $other $pin]
            if {$other_iterm eq "NULL" || [clock_root [$other_iterm getNet]] ne $reset_root} continue
            set length [distance $inst $other]
            if {$nearest_reset eq "" || $length < $reset_best} {
                set nearest_reset $other
                set reset_best $length
            }
        }
        if {$nearest_reset eq ""} continue
        set old [$iterm getNet]
        set reset_leaf [net_of $nearest_reset $pin]
        if {$old ne $reset_leaf} {
            $iterm disconnect
            $iterm connect $reset_leaf
            mark_reroute $old
            mark_reroute $reset_leaf
        }
        puts $report [format "reset    %-60s %-30s %.1f um" [$inst getName] [$reset_leaf getName] [microns $reset_best]]
    }
    dict set domain_of [$inst getName] [clock_source [iterm_of $inst CLK]]
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# chain number, clock domain and flop names, as the base's file lists them
set chains {}
set channel [open $base_chains]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "chain"} continue
    lassign $line - number domain length
    set names [lrange $line 4 end]
    if {[llength $names] != $length} {
        fail "chain $number lists [llength $names] flops for a length of $length"
    }
    dict set chains $number [list $domain $names]
}
close $channel

# A new flop goes into the chain of its domain behind the nearest flop of
# that chain, and the flop or port buffer that followed takes the new
# flop's output.
foreach inst $new_flops {
    set domain [dict get $domain_of [$inst getName]]
    set nearest ""
    dict for {number chain} $chains {
        lassign $chain chain_domain names
        if {$chain_domain ne $domain} continue
        foreach name $names {
            set other [[block] findInst $name]
            if {$other eq "NULL"} {
                fail "flop $name of chain $number is not in the database"
            }
            set length [distance $inst $other]
            if {$nearest eq "" || $length < $best} {
                set nearest $other
                set best $length
                set at [list $number $name]
            }
        }
    }
    if {$nearest eq ""} {
        fail "no chain on $domain for [$inst getName]"
    }
    lassign $at number name
    lassign [dict get $chains $number] chain_domain names
    set position [lsearch -exact $names $name]
    set output [output_net $inst]
    if {$position == [llength $names] - 1} {
        set buffer [[block] findInst "scan_out_buffer_$number"]
        if {$buffer eq "NULL"} {
            fail "chain $number has no scan_out_buffer_$number"
        }
        set follower [iterm_of $buffer A]
    } else {
        set follower [iterm_of [[block] findInst [lindex $names [expr {$position + 1}]]] SCD]
    }
    # Hold repair may have put delay cells between the two flops, so the
    # new flop takes the net that the follower had, delays and all.
    set previous [$follower getNet]
    if {$previous eq "NULL"} {
        set previous [output_net $nearest]
    }
    [iterm_of $inst SCD] connect $previous
    $follower disconnect
    $follower connect $output
    mark_reroute $previous
    mark_reroute $output
    dict set chains $number [list $chain_domain [linsert $names [expr {$position + 1}] [$inst getName]]]
    puts $report [format "chain    %-60s chain %d behind %s" [$inst getName] $number $name]
}
close $report

set channel [open $eco_dir/3_stitch/scan_chains.txt w]
dict for {number chain} $chains {
    lassign $chain domain names
    puts $channel "chain $number $domain [llength $names] $names"
    puts [format "scan chain %d  %-5s %6d flops" $number $domain [llength $names]]
}
close $channel

# ----------------------------------------------------------------------
# Sizes for the spans as placed
# ----------------------------------------------------------------------

# The sizes by span, taken from the start points, left nand2_1 cells on
# 250 um of wire on channel 6's flag paths once legalized, which missed
# setup by 0.19 ns in the route stage's own timing (run 13); placement
# estimates saw 0.49 ns to spare there, so sizing for timing on them
# changed nothing. Each new cell is sized again for the span of its
# output nets from where it now stands, by eco_final_spans, and a cell
# that reads a base net takes no more than eco_base_drive, so as not to
# load the base. A resized cell is legalized in place with the fill under
# it taken out; one that finds no room within eco_max_displacement gets a
# window twice as large, for up to eco_place_rounds rounds, and then takes
# its old size back.
set added [added_cells]
set masters {}
foreach inst $added {
    dict set masters $inst [list [$inst getMaster] [$inst getLocation]]
}
proc output_span {inst} {
    set span 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            lassign [[$other getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {max($span, [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]])}]
    }
    return $span
}
proc reads_base_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in $::eco_tree_pins} continue
        if {![string match $::eco_prefix* [$net getName]]} {
            return 1
        }
    }
    return 0
}
foreach inst $added {
    if {[is_scan_flop $inst]} continue
    set wanted 1
    foreach {length drive} $eco_final_spans {
        if {[output_span $inst] > $length} {
            set wanted $drive
        }
    }
    if {[reads_base_net $inst]} {
        set wanted [expr {min($wanted, $eco_base_drive)}]
    }
    if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> function drive] || $drive >= $wanted} continue
    set bigger [[ord::get_db] findMaster "${function}_$wanted"]
    if {$bigger ne "NULL"} {
        $inst swapMaster $bigger
    }
}

# ----------------------------------------------------------------------
# Drivers of the changed nets
# ----------------------------------------------------------------------

# A new cell may read a base net far from the net's driver: in run 16i a
# flip-flop of channel 6 drove a new a221o 330 um away, and its pin broke
# the capacitance limit at the slow corner, with 34 more pins over the
# slew limit on the changed nets than in the base. The nets that the
# patch changed are judged on placement estimates with eco_branch_margin
# percent in hand, and the driver of each net over a limit takes the next
# drive strength of its family, for up to size_passes passes; a new cell
# that reads a base net may then pass eco_base_drive, and the base net's
# driver is judged again in the next pass. Base drivers sized so are
# legalized below with the new cells that grew; one that moves is listed
# for the frozen table.
read_timing_views {slow fast}
read_constraints
set_wire_values
set families [cell_families]

set changed_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in $eco_tree_pins} continue
        dict set changed_nets [$net getName] $net
    }
}
set goal [expr {$design_slew_limit * (1.0 - $eco_branch_margin / 100.0)}]
set base_sized {}
set new_sized 0
for {set pass 1} {$pass <= $size_passes} {incr pass} {
    estimate_parasitics -placement
    set_max_transition $goal [current_design]
    set file $eco_dir/3_stitch/limits_$pass
    set drivers {}
    foreach name [concat [limit_pins slew slow ${file}_slew.rpt] [limit_pins capacitance slow ${file}_capacitance.rpt]] {
        set iterm [[block] findITerm [string map {\\ ""} $name]]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $changed_nets [$net getName]]} continue
        set output [$net getFirstOutput]
        if {$output ne "NULL"} {
            dict set drivers [[$output getInst] getName] [$output getInst]
        }
    }
    set_max_transition $design_slew_limit [current_design]
    set sized 0
    set kept 0
    dict for {name inst} $drivers {
        set cell_name [[$inst getMaster] getName]
        set larger ""
        if {[regexp {^(.*)_(\d+)$} $cell_name -> family drive] && [dict exists $families $family]} {
            set family_cells [dict get $families $family]
            set position [lsearch -exact $family_cells $cell_name]
            if {$position >= 0 && $position < [llength $family_cells] - 1} {
                set larger [lindex $family_cells [expr {$position + 1}]]
            }
        }
        set is_new [expr {$inst in $added}]
        if {$larger eq ""} {
            puts "stitch  kept $name ($cell_name): the largest of its family"
            incr kept
            continue
        }
        if {!$is_new && ![dict exists $base_sized $inst]} {
            dict set masters $inst [list [$inst getMaster] [$inst getLocation]]
            dict set base_sized $inst $cell_name
        }
        replace_cell $name $larger
        incr sized
        if {$is_new} {
            incr new_sized
        }
    }
    puts "stitch  pass $pass: [dict size $drivers] drivers of changed nets over [format %.3f $goal] ns or their load limit, $sized sized up, $kept kept"
    if {$sized == 0} break
}
puts "stitch  [dict size $base_sized] base drivers and $new_sized new cells sized up for the limits"

# ----------------------------------------------------------------------
# Buffers on long new nets
# ----------------------------------------------------------------------

# A new cell stands beside the base cells whose nets it reads, so its own
# output can run far: in run 21 an o2111ai_4, the largest of its family,
# drove a packer slot register 434 um away at 1.19 ns. Each such net gets
# a buffer on its wire, in the fence that holds that point, and the
# buffer is legalized with the resized cells.
estimate_parasitics -placement
set_max_transition $goal [current_design]
set long_nets {}
foreach name [limit_pins slew slow $eco_dir/3_stitch/limits_long_slew.rpt] {
    set iterm [[block] findITerm [string map {\\ ""} $name]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $changed_nets [$net getName]]} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [$output getInst] ni $added} continue
    dict set long_nets [$net getName] $output
}
set_max_transition $design_slew_limit [current_design]

set buffered {}
dict for {name output} $long_nets {
    set net [[block] findNet $name]
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
        incr count
    }
    lassign [[$output getInst] getLocation] dx dy
    set mx [expr {round($dx + $eco_long_share * ($sx / $count - $dx))}]
    set my [expr {round($dy + $eco_long_share * ($sy / $count - $dy))}]
    set driver_pin [get_pins "[[$output getInst] getName]/[[$output getMTerm] getName]"]
    set load_pins [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"]
    set before [lmap inst [[block] getInsts] {$inst getName}]
    insert_buffer -buffer_cell $eco_long_buffer -load_pins $load_pins \
        -location [list [microns $mx] [microns $my]] \
        -buffer_name ${eco_prefix}long_[llength $buffered] -net_name ${eco_prefix}long_net_[llength $buffered]
    set inst ""
    foreach other [[block] getInsts] {
        if {[string match ${eco_prefix}long_[llength $buffered]* [$other getName]] && [$other getName] ni $before} {
            set inst $other
        }
    }
    if {$inst eq ""} {
        fail "insert_buffer added no buffer on $name"
    }
    $inst setLocation $mx $my
    $inst setPlacementStatus PLACED
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$mx >= [$box xMin] && $mx < [$box xMax] && $my >= [$box yMin] && $my < [$box yMax]} {
                $group addInst $inst
                break
            }
        }
        if {[$inst getGroup] ne "NULL"} break
    }
    mark $inst eco_added
    lappend added $inst
    dict set masters $inst [list [$inst getMaster] [$inst getLocation]]
    lappend buffered $inst
    foreach iterm [$inst getITerms] {
        mark_reroute [$iterm getNet]
    }
    puts [format "stitch  %s buffered by %s at %.1f %.1f um" $name [$inst getName] [microns $mx] [microns $my]]
}
puts "stitch  [llength $buffered] long new nets buffered"

set resized {}
foreach inst [concat $added [dict keys $base_sized]] {
    if {[$inst getMaster] ne [lindex [dict get $masters $inst] 0]} {
        lappend resized $inst
    }
}
lappend resized {*}$buffered
if {[llength $resized]} {
    set reach [dbu $eco_window]
    set row [dbu $row_height]
    set fill_rows {}
    foreach fill [[block] getInsts] {
        if {[[$fill getMaster] getName] in $fill_cells} {
            dict lappend fill_rows [expr {[lindex [$fill getLocation] 1] / $row}] $fill
        }
    }
    # Fill goes within eco_window of a resized cell in its row, and, for
    # a cell that finds no room, within a window twice as wide and
    # eco_window_rows rows above and below, twice as many each round.
    set fill_removed 0
    proc clear_fill {inst scale} {
        global fill_rows row reach fill_removed masters
        lassign [lindex [dict get $masters $inst] 1] x y
        set width [[$inst getMaster] getWidth]
        set rows [expr {$scale == 1 ? 0 : $scale / 2 * $::eco_window_rows}]
        set x0 [expr {$x - $scale * $reach}]
        set x1 [expr {$x + $width + $scale * $reach}]
        for {set index [expr {$y / $row - $rows}]} {$index <= $y / $row + $rows} {incr index} {
            if {![dict exists $fill_rows $index]} continue
            set kept {}
            foreach fill [dict get $fill_rows $index] {
                set other [$fill getBBox]
                if {[$other xMax] > $x0 && [$other xMin] < $x1} {
                    odb::dbInst_destroy $fill
                    incr fill_removed
                } else {
                    lappend kept $fill
                }
            }
            dict set fill_rows $index $kept
        }
    }
    foreach inst $resized {
        clear_fill $inst 1
    }
    # Locked cells are kept by name, since fill among them may go.
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    set_placement_padding -masters $padded_cells -left 1 -right 1
    set restored 0
    set tries [expr {$eco_place_rounds + 2}]
    for {set try 0} {$try < $tries} {incr try} {
        utl::teeStringBegin
        set status [catch {detailed_placement} message]
        set text [utl::teeStringEnd]
        set failed {}
        if {$status} {
            set failed [lmap {- name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $text] {[block] findInst $name}]
            if {![llength $failed]} {
                fail "legalization of the resized cells: $message"
            }
        } else {
            foreach inst $resized {
                lassign [lindex [dict get $masters $inst] 1] x0 y0
                lassign [$inst getLocation] x y
                if {abs($x - $x0) + abs($y - $y0) > [dbu $eco_max_displacement]} {
                    lappend failed $inst
                }
            }
        }
        if {![llength $failed]} break
        foreach inst $failed {
            lassign [dict get $masters $inst] old_master point
            $inst setLocation {*}$point
            if {$try < $eco_place_rounds} {
                clear_fill $inst [expr {2 << $try}]
            } else {
                $inst swapMaster $old_master
                incr restored
            }
        }
    }
    if {$try == $tries} {
        fail "legalization of the resized cells did not end"
    }
    foreach name $locked {
        set inst [[block] findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_cell_placement
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            mark_reroute [$iterm getNet]
        }
    }
    puts "stitch  [llength $resized] cells sized up, $restored of them back to their size for want of room,\
          $fill_removed fill cells removed"
} else {
    puts "stitch  0 new cells sized up for their spans as placed"
}
# Base drivers sized up, as NAME OLD NEW and their move in sites and rows
set channel [open $eco_dir/3_stitch/base_sized.rpt w]
dict for {inst old_name} $base_sized {
    if {[[$inst getMaster] getName] eq $old_name} continue
    lassign [lindex [dict get $masters $inst] 1] x0 y0
    lassign [$inst getLocation] x y
    puts $channel [list sized [$inst getName] $old_name [[$inst getMaster] getName] \
        [expr {($x - $x0) / [dbu $site_width]}] [expr {($y - $y0) / [dbu $row_height]}]]
}
close $channel

connect_supplies

save_stage 3_stitch
