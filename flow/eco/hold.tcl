# ----------------------------------------------------------------------
# hold.tcl  Hold of the ECO's finished layout at the fast corner alone
# ----------------------------------------------------------------------

# The constraints take each clock's port budgets from the register nearest
# its mean arrival, and with several corners loaded that register is the
# one nearest the mean at every corner. Sign-off times one corner at a
# time, so at the fast corner it can take another register, whose edge
# comes later. On run 22c's base the ECO's stitch moved that register at
# the fast corner from g_channel[3].u_window.post_count[0] to
# g_channel[3].u_packer.entry_start[10], 0.20 ns later: the route stage,
# with both corners loaded, read +0.211 ns of hold at scan_out[4], and a
# session with the fast corner alone read -0.043 ns (run 23). This stage
# opens the finished layout with the fast corner alone, as sign-off does,
# and repairs hold where it is below 0, in the functional mode and with
# the test ports free. It writes the stage again only when it changes it.
# Base cells whose size or place it changes go to hold_sized.rpt.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/regions.tcl
set_thread_count $threads
set ::clock_tree_built 1
open_stage 6_finish fast
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set out $eco_dir/6_finish

extract_parasitics -ext_model_file [dict get $extraction_rules fast]
write_spef $out/hold_fast.spef
read_spef $out/hold_fast.spef

proc functional_hold {} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set slack [worst_slack -min]
    unset_case_analysis [get_ports {scan_en test_mode}]
    return $slack
}

# Base cells whose size or place the repair changes, in the form of the
# stitch stage's base_sized.rpt, for the frozen table.
set sized_report [open $out/hold_sized.rpt w]

set functional [functional_hold]
set free [worst_slack -min]
puts [format "hold  fast corner alone: %.3f ns in the functional mode, %.3f ns with the test ports free" $functional $free]
if {$functional >= 0 && $free >= 0} {
    close $sized_report
    puts "hold  nothing to repair"
    exit 0
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set_dont_use $dont_use
set_placement_padding -masters $padded_cells -left 1 -right 1
remove_fillers
set places {}
foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set pins [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Hold repair sizes drivers down for delay, which in a session with the
# fast corner alone breaks the slew limit at the slow one: three buffers
# of 12 and 8 taken to 2 left their nets at 1.37 ns (run 23). The cells
# are therefore held, and hold is repaired with delay cells on the nets.
set held [get_cells *]
set_dont_touch $held

global_route -start_incremental
if {$functional < 0} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
    unset_case_analysis [get_ports {scan_en test_mode}]
}
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
}

unset_dont_touch $held

# new and resized cells are legalized with every other cell locked
set locked {}
set changed {}
set added 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        mark $inst eco_added
        lappend changed $inst
        incr added
    } elseif {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_cell_placement
foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    lassign [dict get $places $name] old x0 y0
    lassign [$inst getLocation] x y
    puts $sized_report [list sized $name $old [[$inst getMaster] getName] \
        [expr {($x - $x0) / [dbu $site_width]}] [expr {($y - $y0) / [dbu $row_height]}]]
}
close $sized_report

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set ids [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $ids} {
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
connect_supplies
block_hidden_contacts
global_route -end_incremental
detailed_route -output_drc $out/drc_hold.rpt -verbose 1 {*}$eco_route_options
set channel [open $out/drc_hold.rpt]
set route_violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "hold  $added cells added, [expr {[llength $changed] - $added}] resized or moved, [dict size $nets] nets routed again, $route_violations router violations"

filler_placement -prefix $eco_fill_prefix $fill_cells
connect_supplies
check_cell_placement
set antenna_nets [check_antennas]
check_supplies
puts "hold  antenna nets $antenna_nets"

# Extraction drops the router's patches, so the database and the DEF are
# written before it.
unblock_hidden_contacts
save_stage 6_finish

# ----------------------------------------------------------------------
# Parasitics, timing and hand-off netlist
# ----------------------------------------------------------------------

# As the route stage: the slow corner's SPEF is the one kept, and an open
# route gets none. The route stage's constraints file stays as it is.
if {$route_violations} {
    file delete $out/$design.spef
    puts "hold  no parasitics: the route is open"
} else {
    extract_parasitics -ext_model_file [dict get $extraction_rules fast]
    write_spef $out/hold_fast.spef
    read_spef $out/hold_fast.spef
    puts [format "hold  after the repair: %.3f ns in the functional mode, %.3f ns with the test ports free" \
              [functional_hold] [worst_slack -min]]
    extract_parasitics -ext_model_file [dict get $extraction_rules slow]
    write_spef $out/$design.spef
}
write_verilog -remove_cells [concat $fill_cells $decap_cells [list $tap_cell]] $out/$design.v
