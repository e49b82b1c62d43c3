# ----------------------------------------------------------------------
# targets.tcl  Layout targets of the ZSW block outside sign-off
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
# Targets
# ----------------------------------------------------------------------

set target_utilization  48.0
set utilization_slack   0.5
set target_aspect       {1.2 1.6}
set strap_layers        {met4 met5}
set rail_layers         {met1}
set timing_corner       slow

# clock tree targets of the specification, at the slow corner
set bank_balance_ns     0.15
set tree_skew_ns        0.75
set tree_insertion_ns   5.0

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach name {CHECK_DEF CHECK_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        missing "input $name"
        finish
    }
}
set stage_def $::env(CHECK_DEF)
set stage_spef [file rootname $stage_def].spef

read_physical_views
read_timing_views $timing_corner
read_def $stage_def
puts "NOTE  $stage_def"

set core [[block] getCoreArea]
set die  [[block] getDieArea]

# The ECO's layout is judged on its reset delay alone, since its outline,
# grid and trees are the base's.
set reset_only [expr {[info exists ::env(CHECK_RESET_ONLY)] && $::env(CHECK_RESET_ONLY) eq "1"}]
if {!$reset_only} {

    # ----------------------------------------------------------------------
    # Outline
    # ----------------------------------------------------------------------

    # The database gives only the bounding box of the die, so the outline is
    # read from the DEF.
    set die_xs {}
    set die_ys {}
    set channel [open $stage_def]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
            foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points] {
                lappend die_xs $x
                lappend die_ys $y
            }
            break
        }
    }
    close $channel
    set corners [llength $die_xs]
    set rectangle [expr {$corners == 2 ||
                         ($corners == 4 && [llength [lsort -unique $die_xs]] == 2 && [llength [lsort -unique $die_ys]] == 2)}]
    verdict $rectangle "rectangular outline ($corners points in DIEAREA)"

    set width  [microns [$die dx]]
    set height [microns [$die dy]]
    set aspect [expr {$height / $width}]
    verdict [expr {$aspect >= [lindex $target_aspect 0] && $aspect <= [lindex $target_aspect 1]}] \
        [format "die %.2f x %.2f um, aspect %.3f (target %.1f to %.1f)" $width $height $aspect {*}$target_aspect]

    # ----------------------------------------------------------------------
    # Utilization
    # ----------------------------------------------------------------------

    # Standard cells without fill, decap and taps, over the core less the
    # banks. Decap cells are plain CORE cells in the kit's LEF, so they are
    # taken out by name.
    set cells 0.0
    set banks 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set banks [expr {$banks + $area}]
        } elseif {[string match CORE* [$master getType]] &&
                  [$master getType] ni {CORE_SPACER CORE_WELLTAP} &&
                  [$master getName] ni $decap_cells} {
            set cells [expr {$cells + $area}]
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    if {$cells <= 0 || $core_area <= $banks} {
        missing "utilization"
    } else {
        set utilization [expr {100.0 * $cells / ($core_area - $banks)}]
        verdict [expr {abs($utilization - $target_utilization) <= $utilization_slack}] \
            [format "utilization %.2f%% (cells %.0f um2, core %.0f um2, banks %.0f um2), target %.1f%%" \
                $utilization $cells $core_area $banks $target_utilization]
    }

    # ----------------------------------------------------------------------
    # Power grid
    # ----------------------------------------------------------------------

    set gap_boxes {}
    set columns {}
    foreach inst [bank_instances] {
        dict set columns [expr {[bank_index $inst] % 2}] [expr {[bank_index $inst] / 2}] [$inst getBBox]
    }
    dict for {column rows} $columns {
        for {set row 0} {$row < 3} {incr row} {
            if {![dict exists $rows $row] || ![dict exists $rows [expr {$row + 1}]]} continue
            set lower [dict get $rows $row]
            set upper [dict get $rows [expr {$row + 1}]]
            lappend gap_boxes [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
        }
    }
    verdict [expr {[llength $gap_boxes] == 6}] "[llength $gap_boxes] gaps between bank rows"

    foreach net [list $power_net $ground_net] {
        set db_net [[block] findNet $net]
        if {$db_net eq "NULL"} {
            missing "grid of $net"
            continue
        }
        set layers {}
        set crossings 0
        # Via stacks leave short fill shapes on met2 and met3, which are no
        # part of the rails or straps.
        foreach swire [$db_net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
                set layer [[$wire getTechLayer] getName]
                dict set layers $layer 1
                if {$layer ne "met4"} continue
                foreach box $gap_boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
                        incr crossings
                    }
                }
            }
        }
        set used [lsort [dict keys $layers]]
        verdict [expr {$used eq [lsort [concat $rail_layers $strap_layers]]}] "$net grid on $used"
        verdict [expr {$crossings == 0}] "$net: $crossings met4 shapes across a gap"
    }

}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_wire_values
if {[file exists $stage_spef]} {
    read_spef $stage_spef
    puts "NOTE  parasitics from [file tail $stage_spef]"
} else {
    estimate_parasitics -placement
    puts "NOTE  parasitics estimated from placement"
}

# ----------------------------------------------------------------------
# Reset of clk alone
# ----------------------------------------------------------------------

# rst_n reaches the acknowledge and clk_ready registers through their
# asynchronous clear, which timing leaves out unless the clear arcs are
# enabled. The delay from the port to the hclk synchronizer's first stage,
# setup included, must stay within the need of each bit. The port's budget
# is taken off, so that the delay counts from the cut at the port.
set reset_needs {
    acknowledge {u_registers.acknowledge* u_ahb.u_sync.first_stage[0]* 10.0}
    clk_ready   {u_registers.clk_ready*   u_ahb.u_sync.first_stage[1]* 20.0}
}
set sta_preset_clear_arcs_enabled 1
set_input_delay 0.0 -clock clk [get_ports rst_n]
dict for {bit need} $reset_needs {
    lassign $need source capture need_ns
    set source_cells [get_cells -quiet -of_objects [get_pins -quiet "$source/CLK"]]
    set capture_pins [get_pins -quiet "$capture/D"]
    if {[llength $source_cells] != 1 || [llength $capture_pins] != 1} {
        missing "reset delay of $bit ([llength $source_cells] registers, [llength $capture_pins] synchronizer inputs)"
        continue
    }
    set paths [find_timing_paths -from [get_ports rst_n] -fall_from [get_ports rst_n] \
                   -through [get_pins -of_objects $source_cells -filter "direction == output"] \
                   -to $capture_pins -path_delay max -unconstrained]
    if {![llength $paths]} {
        missing "reset delay of $bit (no path through the clear arcs)"
        continue
    }
    set path_end [lindex $paths 0]
    set arrival [expr {[$path_end data_arrival_time] * 1e9}]
    set setup   [expr {[$path_end margin] * 1e9}]

    # the clear pin is the one ahead of the register's output on the path
    set path_pins [[$path_end path] pins]
    set output [lsearch -exact [lmap pin $path_pins {get_full_name $pin}] \
                    [get_full_name [get_pins -of_objects $source_cells -filter "direction == output"]]]
    set clear_paths [find_timing_paths -from [get_ports rst_n] -fall_from [get_ports rst_n] \
                         -to [lindex $path_pins [expr {$output + 1}]] -path_delay max -unconstrained]
    if {$output < 0 || ![llength $clear_paths]} {
        missing "reset delay of $bit (no clear pin on the path)"
        continue
    }
    set clear [expr {[[lindex $clear_paths 0] data_arrival_time] * 1e9}]
    verdict [expr {$arrival + $setup <= $need_ns}] \
        [format "reset of clk alone: rst_n to the %s register %.3f ns, to its synchronizer %.3f ns, setup %.3f ns, need %.1f ns" \
            $bit $clear $arrival $setup $need_ns]
}
set sta_preset_clear_arcs_enabled 0

if {$reset_only} {
    finish
}

# Insertion delay is the nominal arrival at the slow corner, so the
# constraints' on-chip variation is taken off.
unset_timing_derate

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc sta_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# rising arrival at a clock pin, empty where no clock reaches it
proc clock_arrival {pin} {
    if {$pin eq ""} { return "" }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
    return $arrival
}

# Registers reached from a bank's input pins backwards, or from its
# outputs forwards, through logic that holds no state.
proc registers_behind {iterms} {
    set found {}
    set seen {}
    for {set index 0} {$index < [llength $iterms]} {incr index} {
        set net [[lindex $iterms $index] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[is_register $inst]} {
            dict set found $inst 1
        } elseif {![[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend iterms $iterm }
            }
        }
    }
    return [dict keys $found]
}

proc registers_after {iterms} {
    set found {}
    set seen {}
    for {set index 0} {$index < [llength $iterms]} {incr index} {
        set net [[lindex $iterms $index] getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set inst [$sink getInst]
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            if {[is_register $inst]} {
                dict set found $inst 1
            } elseif {![[$inst getMaster] isBlock]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { lappend iterms $iterm }
                }
            }
        }
    }
    return [dict keys $found]
}

# tree built: no sink on the net of the clock pin itself
foreach clock {clk hclk} {
    set port [[block] findBTerm $clock]
    set tree($clock) 0
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        missing "clock $clock"
        continue
    }
    set direct 0
    foreach iterm [[$port getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[is_register [$iterm getInst]] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
            incr direct
        }
    }
    set tree($clock) [expr {$direct == 0}]
    verdict $tree($clock) "$clock tree built ($direct sinks on the pin's own net)"
}

# insertion delay and skew at the registers
foreach clock {clk hclk} {
    if {!$tree($clock)} {
        missing "$clock insertion delay and skew without a tree"
        continue
    }
    set arrivals {}
    set unknown 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            incr unknown
        } else {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals] || $unknown} {
        missing "$clock arrival at [llength $arrivals] registers ($unknown without)"
        continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "NOTE  %-4s %5d registers: insertion delay %.3f to %.3f ns" $clock [llength $arrivals] $low $high]
    verdict [expr {$high - $low <= $tree_skew_ns}] \
        [format "%s skew %.3f ns, bound %.2f ns" $clock [expr {$high - $low}] $tree_skew_ns]
    verdict [expr {$mean <= $tree_insertion_ns}] \
        [format "%s insertion delay %.3f ns (mean), bound %.2f ns" $clock $mean $tree_insertion_ns]
}

# banks against the registers at their own ports
set bank_count 0
set bank_arrivals {}
if {!$tree(clk)} {
    missing "bank clock balance without a clk tree"
}
foreach inst [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} [bank_instances]] {
    incr bank_count
    if {!$tree(clk)} continue
    foreach port {0 1} {
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![regexp "^(addr|din|csb|web|wmask)$port" $name] && ![regexp "^dout$port" $name]} continue
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            }
        }
        set registers [lsort -unique [concat [registers_behind $inputs] [registers_after $outputs]]]
        set label "bank [bank_index $inst] clk$port"
        set pin_arrival [clock_arrival [get_pins -quiet "[sta_name $inst]/clk$port"]]
        set arrivals {}
        foreach register $registers {
            set arrival [clock_arrival [get_pins -quiet "[sta_name $register]/CLK"]]
            if {$arrival ne ""} { lappend arrivals $arrival }
        }
        if {$pin_arrival eq "" || ![llength $arrivals] || [llength $arrivals] != [llength $registers]} {
            missing "$label against [llength $registers] registers"
            continue
        }
        lappend bank_arrivals $pin_arrival
        set early [expr {$pin_arrival - [tcl::mathfunc::max {*}$arrivals]}]
        set late  [expr {$pin_arrival - [tcl::mathfunc::min {*}$arrivals]}]
        set worst [expr {max(abs($early), abs($late))}]
        set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        verdict [expr {$worst <= $bank_balance_ns}] \
            [format "%s at %.3f ns, %4d registers %.3f to %.3f ns (mean %.3f), worst %.3f ns, bound %.2f ns" \
                $label $pin_arrival [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
                [tcl::mathfunc::max {*}$arrivals] $mean $worst $bank_balance_ns]
    }
}
verdict [expr {$bank_count == 8}] "$bank_count banks"
if {[llength $bank_arrivals]} {
    set low  [tcl::mathfunc::min {*}$bank_arrivals]
    set high [tcl::mathfunc::max {*}$bank_arrivals]
    puts [format "NOTE  clk  %5d bank clock pins: insertion delay %.3f to %.3f ns, skew %.3f ns" \
        [llength $bank_arrivals] $low $high [expr {$high - $low}]]
}

finish
