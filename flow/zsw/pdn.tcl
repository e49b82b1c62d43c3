# ----------------------------------------------------------------------
# pdn.tcl  Power grid of the ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
open_stage 1_floorplan slow
connect_supplies

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# spine and gaps from the placed banks
set west_edge  $core_x0
set east_edge  $core_x1
set gaps {}
set rows {}
foreach inst [bank_instances] {
    set box [$inst getBBox]
    set column [expr {[bank_index $inst] % 2}]
    if {$column == 0} {
        set west_edge [expr {max($west_edge, [microns [$box xMax]])}]
    } else {
        set east_edge [expr {min($east_edge, [microns [$box xMin]])}]
    }
    dict set rows [expr {[bank_index $inst] / 2}] [list [microns [$box yMin]] [microns [$box yMax]]]
}
for {set row 0} {$row < 3} {incr row} {
    lappend gaps [lindex [dict get $rows $row] 1] [lindex [dict get $rows [expr {$row + 1}]] 0]
}

# ----------------------------------------------------------------------
# Gap keep-outs
# ----------------------------------------------------------------------

# pdngen cuts straps at routing obstructions, so met4 over the gaps and
# the routing channel is held off by obstructions that are removed again
# once the grid is built. Along the channel, within mouth_depth of either
# end of it and in the repeater band, where every net into the channel
# turns, the spine keeps only the straps at its two sides. They feed the
# rails of the rows there: the channel's rows hold taps and no cells
# (floorplan.tcl), and the rows at its mouths are short.
set met4 [[[ord::get_db] getTech] findLayer met4]
set keepouts {}
foreach channel [channel_boxes] {
    lassign $channel x0 y0 x1 y1
    lappend keepouts [odb::dbObstruction_create [block] $met4 \
        [expr {$x0 + [dbu $strap4_pitch]}] [expr {$y0 - [dbu $mouth_depth]}] \
        [expr {$x1 - [dbu $strap4_pitch]}] [expr {$y1 + [dbu $mouth_depth]}]]
}
foreach {bottom top} $gaps {
    foreach {x0 x1} [list $core_x0 $west_edge $east_edge $core_x1] {
        lappend keepouts [odb::dbObstruction_create [block] $met4 \
            [dbu $x0] [dbu [expr {$bottom - $strap_keepout}]] \
            [dbu $x1] [dbu [expr {$top + $strap_keepout}]]]
    }
}

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_ring -grid core -layers {met5 met4} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins -extend_to_core_ring

# met4 stops at the banks and at the keep-outs, which leaves it over the
# bands and the spine outside the channel
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch \
    -offset [expr {$strap4_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch \
    -offset [expr {$strap5_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------
# Bank rings
# ----------------------------------------------------------------------

define_pdn_grid -name banks -macro -cells $bank_master -halo [lrepeat 4 $bank_halo] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

pdngen

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

check_supplies
save_stage 2_pdn
