# ----------------------------------------------------------------------
# floorplan_check.tcl  Placed ZSW design against its floorplan targets
# ----------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow zsw setup.tcl]

set layout_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$layout_dir/3_place/$design.def"}]
read_physical_views
read_def $layout_def

set failures 0
proc verdict {ok what} {
    if {$ok} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

set target_aspect       {1.2 1.6}
set utilization_slack   0.5
set row_slack           3.5
set eco_areas           1
set target_chains       {clk 7 hclk 1}
set target_layers       {met1 met2 met3 met4 met5}
set pin_sides {
    south  {smp_valid smp_data*}
    north  {trg_valid trg_time* rd_valid rd_data* rd_segment* rd_last rd_ready ack_valid ack_segment*}
    west   {clk hclk rst_n hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn hreadyout hresp hrdata*
            scan_en test_mode scan_in* scan_out*}
}

set tech  [[ord::get_db] getTech]
set grid  [$tech getManufacturingGrid]
set die   [[block] getDieArea]
set core  [[block] getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set width  [microns [$core dx]]
set height [microns [$core dy]]
verdict [expr {abs($width - $core_width) < 0.01 && abs($height - $core_height) < 0.01}] \
    [format "core %.2f x %.2f um (settings %.2f x %.2f um)" $width $height $core_width $core_height]
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {$aspect >= [lindex $target_aspect 0] && $aspect <= [lindex $target_aspect 1]}] \
    [format "die aspect %.3f" $aspect]

set cells 0.0
set macros 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cells [expr {$cells + $area}]
    }
}
set utilization [expr {100.0 * $cells / ($width * $height - $macros)}]
set target [expr {100.0 * $target_utilization}]
if {$outline_frozen} {
    verdict [expr {abs($utilization - $target) <= $utilization_slack}] \
        [format "utilization %.2f%%, target %.1f%%" $utilization $target]
} else {
    puts [format "NOTE  utilization %.2f%% (cells %.0f um2), target %.1f%% on the frozen outline, which this layout does not use" \
        $utilization $cells $target]
}

# ----------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------

foreach {row bottom east west} $bank_rows {
    set plan($row) [list $bottom $west $east]
}
set banks [bank_instances]
verdict [expr {[llength $banks] == 8}] "[llength $banks] banks"
foreach inst $banks {
    set index  [bank_index $inst]
    set row    [expr {$index / 2}]
    set column [expr {$index % 2}]
    lassign $plan($row) bottom west east
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set wanted [expr {$column ? $east : $west}]
    set edge_ok [expr {$column ? [$box xMax] == [$core xMax] : [$box xMin] == [$core xMin]}]
    set y [microns [expr {[$box yMin] - $core_y0}]]
    set ok [expr {$orient eq $wanted && $edge_ok && abs($y - $bottom) <= $row_slack &&
                  [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 &&
                  [$inst getPlacementStatus] in {FIRM LOCKED}}]
    verdict $ok [format "bank %d %-4s (plan %-4s) flush %d  y %.3f (plan %.2f)" \
        $index $orient $wanted $edge_ok $y $bottom]
}

# keep-outs: no cell within the halo of a bank
set halo [dbu $bank_halo]
set intruders 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach bank $banks {
        set box [$bank getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells inside the bank halos"

# routing channel: rows across the spine beside bank rows 0 and 1 under
# a hard placement blockage, with taps and no other cell, and met4
# straps only within one strap pitch of its sides, but for the strap ends
# that feed the rows next to it. Rows stop at the banks' halos, on the
# site grid.
set in_channel 0
set channel_rows 0
set short_rows 0
set channel_straps 0
set unblocked 0
set keep [dbu $strap_keepout]
set side [dbu $strap4_pitch]
set row_reach [dbu [expr {$bank_halo + $site_width}]]
foreach channel [channel_boxes] {
    lassign $channel x0 y0 x1 y1
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $tap_cell} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr in_channel
        }
    }
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr channel_rows
            if {[$box xMin] > $x0 + $row_reach || [$box xMax] < $x1 - $row_reach} {
                incr short_rows
            }
        }
    }
    # the blockage may leave out the one-site columns of the taps
    set spans {}
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        if {[$box yMin] <= $y0 && [$box yMax] >= $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span span_x0 span_x1
        if {$span_x0 - $x > [dbu $site_width]} {
            incr unblocked
        }
        set x [expr {max($x, $span_x1)}]
    }
    if {$x1 - $x > [dbu $site_width]} {
        incr unblocked
    }
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4"} continue
                if {[$wire xMax] > $x0 + $side && [$wire xMin] < $x1 - $side &&
                    [$wire yMax] > $y0 + $keep && [$wire yMin] < $y1 - $keep} {
                    incr channel_straps
                }
            }
        }
    }
}
verdict [expr {$in_channel == 0 && $channel_rows > 0 && $short_rows == 0 && $unblocked == 0 && $channel_straps == 0}] \
    "routing channel clear: $in_channel cells but taps, $channel_rows rows ($short_rows not across it),\
     $unblocked gaps in its placement blockage wider than a site, $channel_straps met4 straps inside its sides"

# low-density area at the spine's foot, kept for the header ECO
set partial 0
foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} {
        incr partial
    }
}
verdict [expr {$partial == $eco_areas}] "$partial low-density areas"

# ----------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------

# Every cell of a fence stands inside one of its fence's boxes, and no
# cell of another stands in it.
set fences 0
set strays 0
set intruders 0
set fence_boxes {}
foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    incr fences
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    foreach box $boxes {
        lappend fence_boxes [concat $box [list $group]]
    }
    foreach inst [$group getInsts] {
        set cell [$inst getBBox]
        set inside 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} { incr strays }
    }
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set group [$inst getGroup]
    set cell [$inst getBBox]
    foreach fence $fence_boxes {
        lassign $fence x0 y0 x1 y1 owner
        if {$owner ne $group && [$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr intruders
            break
        }
    }
}
verdict [expr {$fences > 0}] "$fences placement regions"
verdict [expr {$strays == 0}] "$strays cells outside their region"
verdict [expr {$intruders == 0}] "$intruders cells inside a region of another"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[block] getDieArea]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} { return outside }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set misplaced {}
set counts {south 0 north 0 west 0 east 0 inside 0 outside 0}
set layers_used {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    dict incr counts $side
    set box [[lindex [$bterm getBPins] 0] getBoxes]
    dict set layers_used [[[lindex $box 0] getTechLayer] getName] 1
    set wanted ""
    dict for {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $edge }
        }
    }
    if {$wanted ne $side} {
        lappend misplaced "$name:$side"
    }
}
verdict [expr {![llength $misplaced]}] "pins by interface ([llength $misplaced] misplaced [lrange $misplaced 0 4])"
verdict [expr {[dict get $counts east] == 0}] "no pin on the east edge"
puts "NOTE  pins south [dict get $counts south], north [dict get $counts north], west [dict get $counts west]"

# samples: channel 0 west to channel 7 east
set previous -1
set ordered 1
for {set channel 0} {$channel < 8} {incr channel} {
    set sum 0
    for {set bit [expr {24 * $channel}]} {$bit < 24 * ($channel + 1)} {incr bit} {
        set box [[lindex [[[block] findBTerm "smp_data\[$bit\]"] getBPins] 0] getBBox]
        incr sum [$box xMin]
    }
    if {$sum / 24 <= $previous} { set ordered 0 }
    set previous [expr {$sum / 24}]
}
verdict $ordered "sample channels in order from west to east"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set range [split $signal_layers -]
set allowed [lrange $target_layers [lsearch $target_layers [lindex $range 0]] [lsearch $target_layers [lindex $range 1]]]
verdict [expr {$allowed eq $target_layers}] "signal layers $signal_layers"
set high [lmap layer [dict keys $layers_used] {expr {$layer in $target_layers ? [continue] : $layer}}]
verdict [expr {![llength $high]}] "pins on met1 to met5"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    return [$net getFirstOutput]
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set input [expr {[[$cell getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
        if {[[$cell getMaster] findMTerm $input] eq "NULL"} { return "" }
        set net [[$cell findITerm $input] getNet]
    }
    return ""
}

set scan_flops 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set plain_flops 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__e?df[a-z]+_\d+$} $master]} { incr plain_flops }
}
verdict [expr {$plain_flops == 0}] "$plain_flops flops without scan"

set scan_out_driver [driver_of [[[block] findBTerm "scan_out\[0\]"] getNet]]
set stitched [expr {$scan_out_driver ne "NULL" &&
                    ![string match *conb* [[[$scan_out_driver getInst] getMaster] getName]]}]
if {!$stitched} {
    puts "NOTE  scan chains not stitched yet"
} else {
    set chain 0
    set on_chains 0
    dict for {domain count} $target_chains {
        for {set part 0} {$part < $count} {incr part} {
            set net [[[block] findBTerm "scan_out\[$chain\]"] getNet]
            set start [[[block] findBTerm "scan_in\[$chain\]"] getNet]
            set length 0
            set foreign 0
            set reached 0
            for {set step 0} {$step < 100000} {incr step} {
                if {$net eq $start} { set reached 1; break }
                set driver [driver_of $net]
                if {$driver eq "NULL"} break
                set cell [$driver getInst]
                if {[[$cell getMaster] findMTerm SCD] ne "NULL"} {
                    incr length
                    if {[clock_port $cell] ne $domain} { incr foreign }
                    set net [[$cell findITerm SCD] getNet]
                } elseif {[[$cell getMaster] findMTerm A] ne "NULL"} {
                    set net [[$cell findITerm A] getNet]
                } else {
                    break
                }
            }
            incr on_chains $length
            verdict [expr {$reached && $length > 0 && $foreign == 0}] \
                "scan chain $chain on $domain: $length flops, $foreign of another domain"
            incr chain
        }
    }
    verdict [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on the chains"
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
