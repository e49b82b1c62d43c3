# ----------------------------------------------------------------------
# handoff_check.tcl  Read-back check of one revision's hand-off views
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow zsw setup.tcl]
set folder   $::env(HANDOFF_OUT)
set revision $::env(HANDOFF_REVISION)
set mode     $::env(CHECK_MODE)
set report   [open $::env(REPORT) w]
set failures 0

proc result {verdict item text} {
    set line [format "%-5s %-30s %s" $verdict $item $text]
    puts $line
    puts $::report $line
    flush $::report
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc finish {} {
    result [expr {$::failures ? "FAIL" : "PASS"}] "handoff $::revision $::mode" "$::failures failed"
    close $::report
    exit [expr {$::failures ? 1 : 0}]
}

# Operating point of the arcs in the report: clock and data transition
# at the block's pins (ns) and the budgets' output load (pF).
set report_slew 0.1
set report_load 0.010

# view name, corner, standard-cell Liberty
set corners {}
foreach {corner lib} $corner_libs {
    regexp {__(.*)\.lib$} $lib -> corner_name
    lappend corners $corner $corner_name
}

set views {zsw.lef zsw.v zsw_func.sdc zsw_scan_shift.sdc zsw.gds}
foreach {corner corner_name} $corners {
    lappend views zsw_$corner_name.lib zsw_$corner_name.spef
}
foreach view $views {
    if {![file exists $folder/$view] || [file size $folder/$view] == 0} {
        result FAIL files "$view is missing or empty"
    }
}
if {$failures} {
    finish
}

# ----------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------

# Interpolated value of a table at x (index_1) and y (index_2), held to
# the ends of each index.
proc interpolate {axis value} {
    set last [expr {[llength $axis] - 1}]
    if {$last <= 0 || $value <= [lindex $axis 0]} { return [list 0 0 0.0] }
    if {$value >= [lindex $axis end]} { return [list $last $last 0.0] }
    for {set i 0} {$i < $last} {incr i} {
        set low [lindex $axis $i]
        set high [lindex $axis $i+1]
        if {$value <= $high} {
            return [list $i [expr {$i + 1}] [expr {($value - $low) / ($high - $low)}]]
        }
    }
}

proc table_value {index_1 index_2 rows x y} {
    lassign [interpolate $index_1 $x] i0 i1 fx
    lassign [interpolate $index_2 $y] j0 j1 fy
    set row0 [lindex $rows $i0]
    set row1 [lindex $rows $i1]
    set low  [expr {[lindex $row0 $j0] + $fy * ([lindex $row0 $j1] - [lindex $row0 $j0])}]
    set high [expr {[lindex $row1 $j0] + $fy * ([lindex $row1 $j1] - [lindex $row1 $j0])}]
    return [expr {$low + $fx * ($high - $low)}]
}

proc operating_point {variable} {
    switch -- $variable {
        total_output_net_capacitance { return $::report_load }
        none                         { return 0.0 }
        default                      { return $::report_slew }
    }
}

# Pins, worst arcs and clock insertion of a Liberty view. The arcs are
# {kind {value pin clock}} for late and early clock to output, setup and
# hold, over the functional pins, and the insertion {clock {min max}} is
# that of a rising edge. Early clock-to-output times stand in the groups
# with an sdf_cond.
proc liberty_arcs {file} {
    set channel [open $file]
    set templates {}
    set arcs {}
    set pins {}
    set tree {}
    set template ""
    set pin ""
    set table ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
            dict set templates $template {index_1 {0} index_2 {0} variable_1 none variable_2 none}
        } elseif {$template ne "" && [regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> axis values]} {
            dict set templates $template $axis [split $values ,]
        } elseif {$template ne "" && [regexp {^\s*(variable_[12])\s*:\s*(\w+)} $line -> axis variable]} {
            dict set templates $template $axis $variable
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set template ""
            lappend pins $pin
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""; set type ""; set early 0
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
            set early 1
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table used]} {
            set text ""
        } elseif {$table ne ""} {
            append text $line
            if {[string match {*);*} $line]} {
                regexp {values\((.*)\);} $text -> values
                set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row \"] , }]
                if {$used eq "scalar"} {
                    set value [lindex $rows 0 0]
                } else {
                    set index_1 [dict get $templates $used index_1]
                    set index_2 [dict get $templates $used index_2]
                    set x [operating_point [dict get $templates $used variable_1]]
                    set y [operating_point [dict get $templates $used variable_2]]
                    if {[llength $rows] == 1} {
                        set rows [lmap value [lindex $rows 0] { list $value }]
                        set index_2 {0}
                    }
                    set value [table_value $index_1 $index_2 $rows $x $y]
                }
                set kind ""
                switch -- $type {
                    rising_edge  { set kind [expr {$early ? "early_output" : "late_output"}] }
                    setup_rising { set kind setup }
                    hold_rising  { set kind hold }
                    min_clock_tree_path - max_clock_tree_path {
                        if {$table eq "cell_rise"} {
                            dict set tree $pin [string range $type 0 2] $value
                        }
                    }
                }
                if {[regexp {^(scan_|test_mode)} $pin]} {
                    set kind ""
                }
                if {$kind ne ""} {
                    set worse [expr {$kind eq "early_output" ? "<" : ">"}]
                    if {![dict exists $arcs $kind] || [expr "$value $worse [lindex [dict get $arcs $kind] 0]"]} {
                        dict set arcs $kind [list $value $pin $related]
                    }
                }
                set table ""
            }
        }
    }
    close $channel
    return [list $pins $arcs $tree]
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_lef $folder/zsw.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    result FAIL lef "no macro $design in zsw.lef"
    finish
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins "[$mterm getName] ([string tolower [$mterm getSigType]])"
    } else {
        lappend lef_pins [$mterm getName]
    }
}
set lef_pins [lsort $lef_pins]
set size [format "%.2f x %.2f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
if {[$master getType] ne "BLOCK"} {
    result FAIL lef "$design is of class [$master getType], not BLOCK"
} elseif {[llength $supply_pins] != 2} {
    result FAIL lef "supply pins [join $supply_pins {, }], expected VPWR and VGND"
} else {
    result PASS lef "$size, [llength $lef_pins] signal pins, [join $supply_pins {, }]"
}

# ----------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------

# The Liberty views are written in mode func, so they are read back in
# that mode's session only.
define_corners {*}[dict keys $corners]
foreach {corner corner_name} $corners {
    read_liberty -corner $corner $cell_lib_dir/[dict get $corner_libs $corner]
    read_liberty -corner $corner $bank_lib
    if {$mode ne "func"} {
        continue
    }
    set view $folder/zsw_$corner_name.lib
    if {[catch {read_liberty -corner $corner $view} message]} {
        result FAIL liberty/$corner_name "not read: $message"
        continue
    }
    if {[llength [get_lib_cells -quiet ${revision}_$corner_name/$design]] != 1} {
        result FAIL liberty/$corner_name "no cell $design in library ${revision}_$corner_name"
        continue
    }
    lassign [liberty_arcs $view] pins arcs tree
    set missing {}
    foreach pin $lef_pins {
        if {$pin ni $pins} { lappend missing $pin }
    }
    set extra {}
    foreach pin $pins {
        if {$pin ni $lef_pins} { lappend extra $pin }
    }
    if {[llength $missing] || [llength $extra]} {
        result FAIL liberty/$corner_name "pins differ from the LEF: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
        continue
    }
    if {[llength [dict keys $arcs]] != 4} {
        result FAIL liberty/$corner_name "arcs found: [dict keys $arcs], expected clock to output, setup and hold"
        continue
    }
    set text {}
    foreach {kind label} {late_output "clk-to-out max" early_output "clk-to-out min" setup "setup" hold "hold"} {
        lassign [dict get $arcs $kind] value pin clock
        lappend text [format "%s %.3f ns (%s, %s)" $label $value $pin $clock]
    }
    result PASS liberty/$corner_name "[llength $pins] pins; [join $text {; }]"
    set text {}
    dict for {clock delays} $tree {
        lappend text [format "%s %.3f to %.3f ns" $clock [dict get $delays min] [dict get $delays max]]
    }
    result NOTE insertion/$corner_name [join $text {, }]
}

# ----------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------

read_verilog $folder/zsw.v
link_design $design
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set removed 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name in $fill_cells || $master_name in $decap_cells || $master_name eq $tap_cell} {
        incr removed
    }
}
if {$ports ne $lef_pins} {
    result FAIL netlist "ports differ from the LEF's signal pins ([llength $ports] against [llength $lef_pins])"
} elseif {$removed} {
    result FAIL netlist "$removed fill, decap or tap cells left in"
} else {
    result PASS netlist "[llength [$block getInsts]] instances, [llength $ports] ports, [llength [bank_instances]] banks"
}

# The annotation report below does not tell the corners apart, so each
# corner's file must also hold as many nets as the others.
set net_counts {}
foreach {corner corner_name} $corners {
    set spef $folder/zsw_$corner_name.spef
    if {[catch {read_spef -corner $corner $spef} message]} {
        result FAIL spef/$corner_name "not read: $message"
    }
    if {[catch {exec grep -c {^\*D_NET} $spef} count]} {
        set count 0
    }
    lappend net_counts $count
}

# A driver without parasitics fails only where its net has a load. The
# write ports' read data, spare tie outputs and a few antenna buffers
# drive no net or one without loads, which has no wires to extract.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    result FAIL spef "the annotation report has no count of unannotated drivers"
} else {
    set loaded {}
    set listed 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        incr listed
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend loaded $name
            continue
        }
        # An output that no net joins is given as the net NULL.
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL" &&
            ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
             [llength [get_ports -quiet -of_objects $net]])} {
            lappend loaded $name
        }
    }
    if {[llength [lsort -unique $net_counts]] != 1 || [lindex $net_counts 0] == 0} {
        result FAIL spef "nets by corner: [join $net_counts {, }]"
    } elseif {$listed != $unannotated} {
        result FAIL spef "$unannotated unannotated drivers counted, $listed listed"
    } elseif {[llength $loaded]} {
        result FAIL spef "[llength $loaded] drivers of loaded nets without parasitics, such as [lindex $loaded 0]"
    } else {
        result PASS spef "[lindex $net_counts 0] nets at each corner, every loaded net annotated, $unannotated drivers of nets without loads"
    }
}

# ----------------------------------------------------------------------
# Timing of the hand-off set
# ----------------------------------------------------------------------

# Worst slack at one corner, from the groups of the slack-only report.
proc worst_slack {corner path_delay} {
    utl::teeStringBegin
    report_checks -scenes $corner -path_delay $path_delay -format slack_only -digits 3
    set text [utl::teeStringEnd]
    set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text]
    set values [lmap {line slack} $slacks { set slack }]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

if {[catch {read_sdc $folder/zsw_$mode.sdc} message]} {
    result FAIL sdc/$mode "not read: $message"
} else {
    foreach {corner corner_name} $corners {
        set setup [worst_slack $corner max]
        set hold  [worst_slack $corner min]
        if {$setup eq "" || $hold eq ""} {
            result FAIL timing/$mode/$corner_name "no slack found"
        } else {
            result NOTE timing/$mode/$corner_name [format "setup %+.3f ns, hold %+.3f ns" $setup $hold]
        }
    }
}

finish
