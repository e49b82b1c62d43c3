# ----------------------------------------------------------------------
# common.tcl  Procedures common to the layout stages
# ----------------------------------------------------------------------

proc fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
    return [expr {double($dbu_value) / [[block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------
# Views and constraints
# ----------------------------------------------------------------------

proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::bank_lef
}

# Each corner gets the banks' typical view, the only one the kit has.
proc read_timing_views {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set lib $::cell_lib_dir/[dict get $::corner_libs $corner]
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
            read_liberty -corner $corner $::bank_lib
        } else {
            read_liberty $lib
            read_liberty $::bank_lib
        }
    }
}

# A constraint that matches nothing only warns in the timer, so the
# warnings are caught here and stop the stage.
proc read_constraints {} {
    foreach sdc $::sdc_files {
        utl::teeStringBegin
        set status [catch {read_sdc $sdc} message]
        set text [utl::teeStringEnd]
        if {$status} {
            fail "$sdc: $message"
        }
        set unmatched [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $text]
        if {[llength $unmatched]} {
            fail "$sdc: [llength $unmatched] constraints match nothing"
        }
    }
}

# Wire values for estimates, then each via's resistance as the kit gives
# it, both for estimates (kilohm, the Liberty unit) and in the database's
# technology, which extraction reads.
proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    set_cut_resistances
    dict for {layer ohms} $::cut_resistances {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}

proc set_cut_resistances {} {
    dict for {layer ohms} $::cut_resistances {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL"} {
            fail "no cut layer $layer for its resistance"
        }
        $cut setResistance $ohms
    }
}

# ----------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------

proc stage_file {stage extension} {
    return $::layout_dir/$stage/$::design.$extension
}

# Options of the place-and-route tool's own are kept with that tool's
# files. The build names them, and they are read once the design is open.
proc read_tool_options {} {
    if {[info exists ::env(LAYOUT_TOOL_OPTIONS)] && $::env(LAYOUT_TOOL_OPTIONS) ne ""} {
        source $::env(LAYOUT_TOOL_OPTIONS)
    }
}

proc open_stage {stage corners} {
    read_physical_views
    read_timing_views $corners
    read_db [stage_file $stage odb]
    read_constraints
    set_wire_values
    read_tool_options
}

proc save_stage {stage} {
    file mkdir $::layout_dir/$stage
    write_db  [stage_file $stage odb]
    write_def [stage_file $stage def]
}

proc bank_instances {} {
    set banks {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $::bank_master} {
            lappend banks $inst
        }
    }
    return $banks
}

# Bank number from the instance path: u_bank_<b> or a generate index g_bank[<b>].
proc bank_index {inst} {
    if {![regexp {bank(?:_|\\?\[)(\d+)} [$inst getName] -> index]} {
        fail "bank [$inst getName] has no bank number in its name"
    }
    return $index
}

# Spine between the bank columns from channel_foot_depth below the top of
# the south band, which is a halo below bank row 0, to the top of bank
# row 1, in dbu, as the two parts of the routing channel below and above
# the repeater band. The band is repeater_band_height of rows around the
# middle of the read gap between rows 0 and 1.
proc channel_boxes {} {
    set x0 ""
    foreach inst [bank_instances] {
        set box [$inst getBBox]
        switch [bank_index $inst] {
            0 { set x0 [$box xMax]; set bottom [$box yMin]; set gap_bottom [$box yMax] }
            1 { set x1 [$box xMin] }
            2 { set top [$box yMax]; set gap_top [$box yMin] }
        }
    }
    if {$x0 eq "" || ![info exists x1] || ![info exists top]} {
        fail "banks 0 to 2 are needed to find the routing channel"
    }
    set core_y0 [[[block] getCoreArea] yMin]
    set row [dbu $::row_height]
    set y0 [expr {$core_y0 + (($bottom - [dbu $::bank_halo] - [dbu $::channel_foot_depth] - $core_y0) / $row) * $row}]
    set middle [expr {($gap_bottom + $gap_top) / 2}]
    set band_rows [expr {round($::repeater_band_height / $::row_height)}]
    set band_y0 [expr {$core_y0 + (($middle - $core_y0) / $row - $band_rows / 2) * $row}]
    set band_y1 [expr {$band_y0 + $band_rows * $row}]
    return [list [list $x0 $y0 $x1 $band_y0] [list $x0 $band_y1 $x1 $top]]
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

proc connect_supplies {} {
    add_global_connection -net $::power_net  -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net $::ground_net -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
}

# Every supply pin of every instance must sit on a supply net.
proc check_supplies {} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        fail "$open supply pins unconnected"
    }
    foreach net [list $::power_net $::ground_net] {
        if {[catch {check_power_grid -net $net} message]} {
            fail "power grid of $net: $message"
        }
    }
}

# ----------------------------------------------------------------------
# Design checks
# ----------------------------------------------------------------------

proc check_banks {} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [[block] getCoreArea]
    set boxes {}
    foreach inst [bank_instances] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "bank $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "bank $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            fail "bank $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                fail "bank $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 8} {
        fail "found [llength $boxes] banks, expected 8"
    }
}

proc check_cell_placement {} {
    if {[catch {check_placement -verbose} message]} {
        fail "cell placement: $message"
    }
}

# Every endpoint must be timed: check_setup only warns, so its report is
# read back.
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
    set text [utl::teeStringEnd]
    if {[regexp -nocase {unconstrained|unclocked|no clock} $text]} {
        fail "unconstrained or unclocked timing endpoints"
    }
}

proc report_utilization {} {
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
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set free [expr {$core_area - $macros}]
    puts [format "utilization  %.1f%%  cells %.0f um2  core %.0f um2  banks %.0f um2" \
        [expr {100.0 * $cells / $free}] $cells $core_area $macros]
}

# ----------------------------------------------------------------------
# Contacts missing from the cells' abstracts
# ----------------------------------------------------------------------

# Contacts that a cell's layout holds and its LEF abstract leaves out are
# blocked on the contact layer over every instance, so that the router
# draws none of its own onto them. hidden_contacts gives each master's
# rectangles in its own frame (um); they are laid over each instance by
# its orientation.
proc block_hidden_contacts {} {
    set layer [[ord::get_db_tech] findLayer mcon]
    set count 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![dict exists $::hidden_contacts [$master getName]]} continue
        set box [$inst getBBox]
        set width  [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        foreach rect [dict get $::hidden_contacts [$master getName]] {
            lassign [lmap value $rect {dbu $value}] x0 y0 x1 y1
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            if {$orient ni {R0 MX MY R180}} {
                fail "[$inst getName] stands $orient, for which no contact is laid"
            }
            odb::dbObstruction_create [block] $layer \
                [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
            incr count
        }
    }
    puts "contacts  $count hidden contacts blocked"
}

# The blockages go before the final database is written: the cells' own
# layouts hold the contacts.
proc unblock_hidden_contacts {} {
    set layer [[ord::get_db_tech] findLayer mcon]
    set count 0
    foreach obstruction [[block] getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    puts "contacts  $count blockages of hidden contacts removed"
}


# ----------------------------------------------------------------------
# Cells mirrored in their rows
# ----------------------------------------------------------------------

# Each named cell is mirrored about its vertical axis where it stands,
# which keeps it on its sites and rails, so that the router reaches its
# pins from other points.
proc mirror_cells {names} {
    set flipped {R0 MY MY R0 MX R180 R180 MX}
    foreach name $names {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            fail "no cell $name to mirror"
        }
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setOrient [dict get $flipped [$inst getOrient]]
        $inst setLocation $x $y
        puts "mirror  $name to [$inst getOrient] at [microns $x] [microns $y]"
    }
}
