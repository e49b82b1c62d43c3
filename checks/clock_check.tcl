# ----------------------------------------------------------------------
# clock_check.tcl  Port-register skew and clock-pin slew at one corner
# ----------------------------------------------------------------------

set check_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $check_dir] flow zsw setup.tcl]

set failures 0
proc verdict {ok what} {
    if {$ok} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

proc missing {what} {
    puts "FAIL  $what: cannot be computed"
    incr ::failures
}

proc finish {} {
    puts "$::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

# With banks in the block, a port register may stand 3% of the period or
# 0.5 ns from its clock's mean arrival, whichever is more. Clock-pin slew
# is held to 150 ps at the typical corner alone.
set port_skew_share     0.03
set port_skew_least     0.5
set slew_limit_ns       0.150
set slew_corner         typical
set listed_registers    5

# ----------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------

foreach name {CHECK_DEF CHECK_SDC CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        missing "input $name"
        finish
    }
}
set stage_def $::env(CHECK_DEF)
set corner    $::env(CHECK_CORNER)
if {![file readable $stage_def] || ![file readable $::env(CHECK_SDC)]} {
    missing "inputs [file tail $stage_def] and [file tail $::env(CHECK_SDC)]"
    finish
}
if {![dict exists $corner_libs $corner]} {
    missing "corner $corner, which is none of [dict keys $corner_libs]"
    finish
}

read_physical_views
read_timing_views $corner
read_def $stage_def
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_wire_values

# The stage's own parasitics where it wrote them, else from placement.
set stage_spef [file rootname $stage_def].spef
if {[file exists $stage_spef]} {
    read_spef $stage_spef
    puts "NOTE  $corner corner, parasitics from [file tail $stage_spef]"
} else {
    estimate_parasitics -placement
    puts "NOTE  $corner corner, parasitics estimated from placement"
}

# ----------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------

# The arrival is midway between the early and the late one, so that the
# derates of the constraints cancel. Banks and clock gates are no sinks
# of a tree, and stay out of the mean.
proc midway_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc gates_clock {pin} {
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} { return 1 }
    }
    return 0
}

set clock_of {}
foreach clock {clk hclk} {
    set arrivals {}
    set unknown 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || [gates_clock $pin]} continue
        set arrival [midway_arrival $pin]
        if {$arrival eq ""} {
            incr unknown
            continue
        }
        dict set arrivals [get_full_name $pin] $arrival
        dict set clock_of [get_full_name $pin] $clock
    }
    if {![dict size $arrivals] || $unknown} {
        missing "$clock arrival at [dict size $arrivals] registers ($unknown without one)"
        continue
    }
    set values [dict values $arrivals]
    set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set arrival_of($clock) $arrivals
    puts [format "NOTE  %-4s %5d registers: arrival %.3f to %.3f ns, mean %.3f ns" $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean($clock)]
}

# ----------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------

# Registers that capture from a timed input, other than under a delay
# bound such as the asynchronous reset's, and registers that launch to a
# timed output.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $sources ? [continue] : $port}}]

set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_path_delay] || ![$end is_check]} continue
    dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} { lappend outputs [$end pin] }
}
if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        dict set port_registers [get_full_name $pin] 1
    }
}

# ----------------------------------------------------------------------
# Port registers against the mean arrival
# ----------------------------------------------------------------------

foreach clock {clk hclk} {
    if {![info exists mean($clock)]} continue
    set period [get_property [get_clocks $clock] period]
    set bound [expr {max($port_skew_share * $period, $port_skew_least)}]
    set offsets {}
    foreach pin [dict keys $port_registers] {
        if {![dict exists $arrival_of($clock) $pin]} continue
        lappend offsets [list [expr {abs([dict get $arrival_of($clock) $pin] - $mean($clock))}] $pin]
    }
    if {![llength $offsets]} {
        missing "$clock port registers"
        continue
    }
    set offsets [lsort -real -decreasing -index 0 $offsets]
    set over [llength [lmap item $offsets {expr {[lindex $item 0] > $bound ? 1 : [continue]}}]]
    lassign [lindex $offsets 0] worst pin
    verdict [expr {$over == 0}] [format "%s %s port registers: worst %.3f ns from the mean (%s at %.3f), %d of %d over %.3f ns" \
        $corner $clock $worst $pin [dict get $arrival_of($clock) $pin] $over [llength $offsets] $bound]
    foreach item [lrange $offsets 0 [expr {$listed_registers - 1}]] {
        lassign $item offset pin
        puts [format "NOTE    %+.3f ns  %s" [expr {[dict get $arrival_of($clock) $pin] - $mean($clock)}] $pin]
    }
}

# ----------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------

if {$corner eq $slew_corner} {
    set slews {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            missing "slew at [get_full_name $pin]"
            continue
        }
        lappend slews [list [expr {max($rise, $fall)}] [get_full_name $pin]]
    }
    if {![llength $slews]} {
        missing "clock-pin slew"
    } else {
        set slews [lsort -real -decreasing -index 0 $slews]
        set over [llength [lmap item $slews {expr {[lindex $item 0] > $slew_limit_ns ? 1 : [continue]}}]]
        lassign [lindex $slews 0] worst pin
        verdict [expr {$over == 0}] [format "%s clock-pin slew: worst %.1f ps (%s), %d of %d pins over %.0f ps" \
            $corner [expr {1000 * $worst}] $pin $over [llength $slews] [expr {1000 * $slew_limit_ns}]]
    }
}

finish
