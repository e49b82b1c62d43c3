# ----------------------------------------------------------------------
# floorplan.tcl  Die, banks, pins, taps and regions of the ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/regions.tcl
set_thread_count $threads

read_physical_views
read_timing_views slow
read_verilog $netlist
link_design $design
read_constraints

# ----------------------------------------------------------------------
# Die, core and rows
# ----------------------------------------------------------------------

set die_width  [expr {$core_width + $die_margin_x + $die_margin_east}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y \
                    [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [[block] getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
puts "core [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]"
puts [format "bands: south %.2f um, north %.2f um; %.1f%% utilization at the measured %.0f um2" \
    $south_band_height $north_band_height \
    [expr {100 * $placed_cell_area / ($core_width * $core_height - 8 * $bank_width * $bank_height)}] $placed_cell_area]

# ----------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------

set banks [bank_instances]
if {[llength $banks] != 8} {
    fail "found [llength $banks] banks of $bank_master, expected 8"
}

# Move the bank by the least amount that puts its top edge at the wanted
# offset above a global-route grid line, then onto the manufacturing grid.
proc grid_aligned_y {bottom height} {
    set pitch [dbu $::gcell_pitch]
    set wanted [dbu $::bank_top_offset]
    set top [expr {$bottom + $height}]
    set shift [expr {$wanted - ($top % $pitch)}]
    if {$shift > $pitch / 2} {
        set shift [expr {$shift - $pitch}]
    } elseif {$shift < -$pitch / 2} {
        set shift [expr {$shift + $pitch}]
    }
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    return [expr {(($bottom + $shift) / $grid) * $grid}]
}

foreach {row y east west} $bank_rows {
    set row_y($row) $y
    set row_orient($row) [list $west $east]
}

foreach inst $banks {
    set index  [bank_index $inst]
    set row    [expr {$index / 2}]
    set column [expr {$index % 2}]
    set orient [lindex $row_orient($row) $column]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$column == 0} {
        set x $core_x0
    } else {
        set x [expr {$core_x1 - $width}]
    }
    set y [grid_aligned_y [expr {$core_y0 + [dbu $row_y($row)]}] $height]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "bank %d  row %d  column %d  %-4s  x %9.3f  y %9.3f  top %9.3f" \
        $index $row $column $orient [microns $x] [microns $y] [microns [expr {$y + $height}]]]
}

# ----------------------------------------------------------------------
# Routing channel
# ----------------------------------------------------------------------

# Each row that crosses a part of the channel is cut into the two pieces
# on either side of it while the taps are placed, so that the rows beside
# the channel get the taps of rows at an edge. Sign-off's placement check
# stopped on a core with no row across the channel (run 19), so the
# pieces are joined again across it after the taps (below), and a hard
# placement blockage over each part of the channel keeps cells out of it.
set cut_rows {}
foreach channel [channel_boxes] {
    lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $channel_y1 || [$box yMax] <= $channel_y0} continue
        if {[$box xMin] >= $channel_x1 || [$box xMax] <= $channel_x0} continue
        set name    [$row getName]
        set site    [$row getSite]
        set orient  [$row getOrient]
        set spacing [$row getSpacing]
        set x0      [$box xMin]
        set x1      [$box xMax]
        set y       [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($channel_x0 - $x0) / $spacing}]
        if {$west_sites > 0} {
            odb::dbRow_create [block] ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $spacing
        }
        set east_x [expr {$x0 + (($channel_x1 - $x0 + $spacing - 1) / $spacing) * $spacing}]
        set east_sites [expr {($x1 - $east_x) / $spacing}]
        if {$east_sites > 0} {
            odb::dbRow_create [block] ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
        }
        lappend cut_rows [list $name $site $orient $spacing $x0 $x1 $y]
    }
    create_blockage -region [list [microns $channel_x0] [microns $channel_y0] \
                                  [microns $channel_x1] [microns $channel_y1]]
    puts [format "channel  %.2f %.2f %.2f %.2f um, placement blockage" [microns $channel_x0] \
        [microns $channel_y0] [microns $channel_x1] [microns $channel_y1]]
}
puts "channel  [llength $cut_rows] rows cut for the taps"

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $bank_halo -halo_width_y $bank_halo

# The rows are joined again across the channel: each row that was cut
# becomes one row over its pieces that the taps left and the channel
# between them, less the banks' halos where the row passes beside a bank.
set halo [dbu $bank_halo]
set banks_x {}
foreach inst $banks {
    set box [$inst getBBox]
    lappend banks_x [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set joined 0
foreach cut $cut_rows {
    lassign $cut name site orient spacing x0 x1 y
    set height [$site getHeight]
    # free spans of the original row: the row less the banks' halos
    set spans [list [list $x0 $x1]]
    foreach bank_box $banks_x {
        lassign $bank_box bx0 by0 bx1 by1
        if {$by0 >= $y + $height || $by1 <= $y} continue
        set next {}
        foreach span $spans {
            lassign $span sx0 sx1
            if {$bx1 <= $sx0 || $bx0 >= $sx1} {
                lappend next $span
                continue
            }
            if {$bx0 > $sx0} { lappend next [list $sx0 $bx0] }
            if {$bx1 < $sx1} { lappend next [list $bx1 $sx1] }
        }
        set spans $next
    }
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y} {
            odb::dbRow_destroy $row
        }
    }
    set piece 0
    foreach span $spans {
        lassign $span sx0 sx1
        set first [expr {$x0 + (($sx0 - $x0 + $spacing - 1) / $spacing) * $spacing}]
        set sites [expr {($sx1 - $first) / $spacing}]
        if {$sites <= 0} continue
        odb::dbRow_create [block] [expr {$piece ? "${name}_$piece" : $name}] $site $first $y $orient \
            HORIZONTAL $sites $spacing
        incr piece
    }
    incr joined
}
puts "channel  $joined rows joined across the channel"

# ----------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------

swap_scan_flops

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# Each load gets a tie cell of its own, which the placer then puts beside
# it. One tie cell drove the 81 zero bits of the packers' start times
# across the south band, and its routed net broke the slew limit.
set tie_library [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
foreach port {LO HI} {
    repair_tie_fanout -separation 1 $tie_library/$tie_cell/$port
}

# The new tie cells stand on their loads' pins, which for the banks lie in
# the halo where there are no rows, so they wait for the placer.
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $tie_cell} {
        $inst setPlacementStatus NONE
    }
}

# ----------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------

proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> bit
                if {![info exists bit]} { set bit 0 }
                lappend matched [list $bit $name]
                unset bit
            }
        }
        if {![llength $matched]} {
            fail "no port matches $pattern"
        }
        foreach item [lsort -integer -index 0 $matched] {
            lappend found [lindex $item 1]
        }
    }
    return $found
}

proc on_track {position offset pitch} {
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Pins of one edge in the listed order, from start along the edge.
proc place_edge {edge names start pitch} {
    set die [[block] getDieArea]
    set width  [microns [$die xMax]]
    set height [microns [$die yMax]]
    set position $start
    foreach name $names {
        switch $edge {
            south {
                set x [on_track $position 0.23 0.46]
                place_pin -pin_name $name -layer $::pin_layer_ns -location [list $x 0.5] -pin_size {0.28 1.0}
            }
            north {
                set x [on_track $position 0.23 0.46]
                place_pin -pin_name $name -layer $::pin_layer_ns -location [list $x [expr {$height - 0.5}]] -pin_size {0.28 1.0}
            }
            west {
                set y [on_track $position 0.34 0.68]
                place_pin -pin_name $name -layer $::pin_layer_we -location [list 0.5 $y] -pin_size {1.0 0.3}
            }
        }
        set position [expr {$position + $pitch}]
    }
    return $position
}


set core_origin_x [microns $core_x0]
set core_origin_y [microns $core_y0]
set cx0 [microns $core_x0]
set cy0 [microns $core_y0]
set cx1 [microns $core_x1]
set cy1 [microns $core_y1]

foreach inst $banks {
    set box [$inst getBBox]
    set index [bank_index $inst]
    set bank($index) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    set bank_inst($index) $inst
}
set spine_x0     [lindex [snap_box [list [expr {[lindex $bank(0) 2] + $bank_halo}] 0 0 0] 1] 0]
set spine_x1     [lindex [snap_box [list 0 0 [expr {[lindex $bank(1) 0] - $bank_halo}] 0] 1] 2]
set south_top    [lindex [snap_box [list 0 [expr {[lindex $bank(0) 1] - $bank_halo}] 0 0] 1] 1]
set north_bottom [lindex [snap_box [list 0 0 0 [expr {[lindex $bank(6) 3] + $bank_halo}]] 1] 3]

proc pin_span {inst pattern} {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    if {$x0 == Inf} { fail "[$inst getName] has no pin $pattern" }
    return [list $x0 $y0 $x1 $y1]
}

# Box of the given depth outside the bank's halo, along the span of the
# pins, on the bank edge that the pins lie on.
proc beside_pins {index pattern depth} {
    lassign $::bank($index) bx0 by0 bx1 by1
    lassign [pin_span $::bank_inst($index) $pattern] px0 py0 px1 py1
    if {($py0 + $py1) / 2 < ($by0 + $by1) / 2} {
        set top [expr {$by0 - $::bank_halo}]
        return [snap_box [list $px0 [expr {$top - $depth}] $px1 $top] 1]
    }
    set bottom [expr {$by1 + $::bank_halo}]
    return [snap_box [list $px0 $bottom $px1 [expr {$bottom + $depth}]] 1]
}

# Every cell takes the region of the unit it serves. The cell area of each
# region before placement sizes the channels and the foot's strip.
set labels [label_cells $label_fanout_limit]
foreach region [dict keys $labels] {
    set need($region) [cell_area [dict get $labels $region]]
}
# crossbar output registers at port 0, capture registers at port 1
set pin_boxes {}
for {set index 0} {$index < 8} {incr index} {
    set boxes(write_$index) [list [beside_pins $index din0* $write_box_depth]]
    set boxes(read_$index)  [list [beside_pins $index dout1* $read_box_depth]]
    lappend pin_boxes {*}$boxes(write_$index)
}

# South band, west to east: the west end (AHB-Lite slave, registers, reset
# synchronizer), channels 0 and 1, channels 2 to 5 under the foot's strip,
# channels 6 and 7. Channels and the west end are held to region_density,
# and the strip takes the depth that leaves. The foot's packers, crossbar,
# claim arbiter, segment pool and timestamp stand in the strip, below the
# channel into the spine.
set channel_need 0.0
for {set channel 0} {$channel < 8} {incr channel} {
    set channel_need [expr {$channel_need + $need(channel_$channel)}]
}
set height       [expr {$south_top - $cy0}]
set channel_area [expr {$channel_need / 8 / $region_density}]
set west_width   [expr {$need(west) / $region_density / $height}]
set full_width   [expr {$channel_area / $height}]
set strip_width  [expr {($cx1 - $cx0 - $west_width - 4 * $full_width) / 4}]
set strip_depth  [expr {$height - $channel_area / $strip_width}]
set x [expr {$cx0 + $west_width}]
set boxes(west) [list [snap_box [list $cx0 $cy0 $x $south_top]]]
for {set channel 0} {$channel < 8} {incr channel} {
    if {$channel >= 2 && $channel <= 5} {
        set right [expr {$x + $strip_width}]
        set top   [expr {$south_top - $strip_depth}]
    } else {
        set right [expr {$x + $full_width}]
        set top   $south_top
    }
    set right [expr {$channel == 7 ? $cx1 : $right}]
    set slice(channel_$channel) [list $x $right]
    set boxes(channel_$channel) [list [snap_box [list $x $cy0 $right $top]]]
    set x $right
}
lassign [lindex $boxes(channel_2) 0] strip_x0 - - strip_y0
set strip_x1 [lindex $boxes(channel_5) 0 2]
if {$strip_depth <= $eco_area_height + $channel_foot_depth || $strip_x0 >= $spine_x0 || $strip_x1 <= $spine_x1} {
    fail [format "a south band of %.1f um leaves the foot no strip under the spine" $height]
}
set channel_foot [lmap value [lindex [channel_boxes] 0] {microns $value}]
set foot_strip [snap_box [list $strip_x0 $strip_y0 $strip_x1 $south_top]]
set boxes(foot) [subtract_boxes [list $foot_strip] [concat $pin_boxes [list $channel_foot]]]
puts [format "south band %.1f um: west end %.1f um, channels %.1f and %.1f um wide, foot strip %.1f x %.1f um" \
    $height $west_width $full_width $strip_width [expr {$strip_x1 - $strip_x0}] $strip_depth]

set eco_top [lindex $channel_foot 1]
set eco_box [snap_box [list [expr {$spine_x0 - $eco_area_reach}] [expr {$eco_top - $eco_area_height}] \
                            [expr {$spine_x1 + $eco_area_reach}] $eco_top]]
create_blockage -max_density $eco_area_density -region $eco_box

# north: the spine from the top of the channel, through the write gap and
# beside rows 2 and 3, and the north band within north_band_reach of the
# spine. Cells of the north in the gaps beside the spine drew wires
# straight across the banks.
set north_spine [snap_box [list $spine_x0 [microns [lindex [channel_boxes] end end]] $spine_x1 $north_bottom] 1]
set north_band  [snap_box [list [expr {$spine_x0 - $north_band_reach}] $north_bottom \
                                [expr {$spine_x1 + $north_band_reach}] $cy1]]
set boxes(north) [concat [list $north_spine] [subtract_boxes [list $north_band] $pin_boxes]]

foreach region [lsort [dict keys $labels]] {
    if {![info exists boxes($region)]} { fail "no boxes for region $region" }
    make_fence $region [lmap box $boxes($region) {box_dbu $box}] [dict get $labels $region]
    set area [box_area $boxes($region)]
    puts [format "region %-10s %6d cells %9.0f um2 in %9.0f um2  %5.1f%%  %d boxes" $region \
        [llength [dict get $labels $region]] $need($region) $area [expr {100 * $need($region) / $area}] \
        [llength $boxes($region)]]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# samples: channel 0 west to 7 east, each under its own slice of the band
for {set channel 0} {$channel < 8} {incr channel} {
    set names {}
    for {set bit [expr {24 * $channel}]} {$bit < 24 * ($channel + 1)} {incr bit} {
        lappend names "smp_data\[$bit\]"
    }
    lassign $slice(channel_$channel) x0 x1
    place_edge south $names [expr {($x0 + $x1) / 2 - 12 * $pin_pitch_ns}] $pin_pitch_ns
}
place_edge south [ports_like smp_valid] [expr {$die_margin_x + $core_width / 2}] $pin_pitch_ns

# trigger, readout and ack over the top of the spine
set north_trigger [ports_like {trg_valid trg_time*}]
set north_readout [ports_like {rd_valid rd_last rd_ready rd_segment* rd_data*}]
set north_ack     [ports_like {ack_valid ack_segment*}]
set group_gap     20.0
set north_width   [expr {($pin_pitch_ns * ([llength $north_trigger] + [llength $north_readout] + [llength $north_ack])) + 2 * $group_gap}]
set position      [expr {$die_margin_x + ($core_width - $north_width) / 2}]
set position      [expr {[place_edge north $north_trigger $position $pin_pitch_ns] + $group_gap}]
set position      [expr {[place_edge north $north_readout $position $pin_pitch_ns] + $group_gap}]
place_edge north $north_ack $position $pin_pitch_ns

# clocks, AHB-Lite and test along the south band's west end
set west_clock [ports_like {clk rst_n}]
set west_ahb   [ports_like {hclk hresetn hsel htrans* hwrite hsize* hready haddr* hwdata* hreadyout hresp hrdata*}]
set west_test  [ports_like {scan_en test_mode scan_in* scan_out*}]
set position   [expr {$die_margin_y + 4.0}]
set position   [expr {[place_edge west $west_clock $position $pin_pitch_we] + 4.0}]
set position   [expr {[place_edge west $west_ahb $position $pin_pitch_we] + 4.0}]
place_edge west $west_test $position $pin_pitch_we

foreach bterm [[block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] has no pin"
    }
}

save_stage 1_floorplan
