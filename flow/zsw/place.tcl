# ----------------------------------------------------------------------
# place.tcl  Placement and scan stitching of the ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/trees.tcl
source $flow_dir/lib/regions.tcl
set_thread_count $threads
open_stage 2_pdn slow

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1

# ----------------------------------------------------------------------
# First placement, scan chains and reset tree
# ----------------------------------------------------------------------

# Left free, the placer's congestion pass raised its target density to
# 0.99, which packed the bands to 85% and overflowed global routing there.
# The placer's own repair is held off, because the buffers it adds belong
# to no region and were spread over the gaps and the spine. The placer
# spreads a region's cells over the bounding box of its boxes, where the
# T-shaped foot and north lost cells over banks 0 and 4, so the cells are
# placed a second time with each box a region of its own.
global_placement -timing_driven -density $place_density -routability_max_density $place_max_density \
    -keep_resize_below_overflow 0
split_fences
global_placement -timing_driven -density $place_density -routability_max_density $place_max_density \
    -keep_resize_below_overflow 0

# The legalizer takes a partial blockage as hard and would empty the ECO
# area, and DEF allows no blockage both partial and soft. Once global
# placement has spread the cells, the area is kept as a soft blockage.
foreach blockage [[block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}

detailed_placement

# The repeater band becomes a fence of its own once the units are placed,
# so that repair's buffers in the channel join it and not the read boxes
# beside it.
lassign [lindex [channel_boxes] 0] band_x0 - band_x1 band_y0
lassign [lindex [channel_boxes] end] - band_y1
make_fence repeaters [list [list $band_x0 $band_y0 $band_x1 $band_y1]] {}

file mkdir $layout_dir/3_place
stitch_scan_chains [list clk $scan_chains_clk hclk $scan_chains_hclk] $layout_dir/3_place/scan_chains.txt
build_reset_trees $reset_fanout
connect_supplies

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# Repair keeps a margin on slew and load, because the routes that the
# channel and the bands force are longer than the placement estimates and
# slew is not repaired again after global routing, and buffers every net
# longer than repair_wire_length.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
    -max_wire_length $repair_wire_length
connect_supplies
join_regions
report_regions
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------
# Taps in the routing channel
# ----------------------------------------------------------------------

# The rows across the channel take taps at the pitch and in the
# alternating pattern of the others, and one more at a row's end where
# the last is too far from it, since sign-off's early placement check
# wants every row within 15 um of a tap. The legalizer refuses a fixed
# cell under a placement blockage, so each channel's blockage is then
# made again as strips between the tap columns. A gap of one site takes
# no logic cell, and the cells placed so far keep their places.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_sites  [expr {int(2 * $tap_distance / $site_width)}]
set channel_taps 0
foreach channel [channel_boxes] {
    lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
    set columns {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $channel_y0 || [$box yMin] >= $channel_y1} continue
        set spacing [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set start [expr {max([$box xMin], $channel_x0)}]
        set end   [expr {min([$box xMax], $channel_x1)}]
        if {$end - $start < $spacing} continue
        set first [expr {$origin + (($start - $origin + $spacing - 1) / $spacing) * $spacing}]
        set last  [expr {$origin + (($end - $origin) / $spacing - 1) * $spacing}]
        set parity [expr {([$box yMin] / [$box dy]) % 2}]
        set places {}
        for {set x [expr {$first + $parity * $tap_sites / 2 * $spacing}]} {$x <= $last} {incr x [expr {$tap_sites * $spacing}]} {
            lappend places $x
        }
        if {![llength $places] || $last - [lindex $places end] > $tap_sites / 2 * $spacing} {
            lappend places $last
        }
        if {[lindex $places 0] - $first > $tap_sites / 2 * $spacing} {
            set places [linsert $places 0 $first]
        }
        foreach x $places {
            set tap [odb::dbInst_create [block] $tap_master "TAP_CHANNEL_$channel_taps"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x [$box yMin]
            $tap setPlacementStatus FIRM
            dict set columns $x [$tap_master getWidth]
            incr channel_taps
        }
    }
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] == $channel_x0 && [$box yMin] == $channel_y0 &&
            [$box xMax] == $channel_x1 && [$box yMax] == $channel_y1} {
            odb::dbBlockage_destroy $blockage
        }
    }
    set x $channel_x0
    foreach column [lsort -integer [dict keys $columns]] {
        if {$column > $x} {
            odb::dbBlockage_create [block] $x $channel_y0 $column $channel_y1
        }
        set x [expr {$column + [dict get $columns $column]}]
    }
    if {$channel_x1 > $x} {
        odb::dbBlockage_create [block] $x $channel_y0 $channel_x1 $channel_y1
    }
}
puts "channel  $channel_taps taps in the channel's rows"
connect_supplies

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------

check_banks
check_cell_placement
check_supplies
check_constrained

estimate_parasitics -placement
report_utilization
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3

save_stage 3_place
