#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# frozen.tcl  Writes the ECO's frozen table from its stage reports
# ----------------------------------------------------------------------
# tclsh flow/eco/frozen.tcl ECO_LAYOUT_DIR BASE_DEF OUT.toml

lassign $argv eco_dir base_def out_file

# Sign-off prints names without the database's escapes.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc report_lines {file kind} {
    if {![file exists $file]} {
        puts stderr "frozen: $file is missing"
        exit 1
    }
    set result {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq $kind} {
            lappend result [lrange $line 1 end]
        }
    }
    close $channel
    return $result
}

set removed [lsort [lmap entry [report_lines $eco_dir/1_patch/patch.rpt removed] {plain [lindex $entry 0]}]]
set flops {}
foreach entry [report_lines $eco_dir/1_patch/patch.rpt added] {
    lassign $entry name master
    if {[regexp {__s?e?df} $master]} {
        lappend flops [plain $name]
    }
}
set flops [lsort $flops]
set moved {}
foreach entry [concat [report_lines $eco_dir/3_stitch/base_sized.rpt sized] \
                      [report_lines $eco_dir/6_finish/setup_sized.rpt sized] \
                      [report_lines $eco_dir/6_finish/hold_sized.rpt sized]] {
    lassign $entry name old new sites rows
    if {$sites != 0 || $rows != 0} {
        lappend moved [plain $name]
    }
}
set moved [lsort $moved]

proc toml_list {names} {
    return [join [lmap name $names {format {    "%s",} $name}] "\n"]
}

set text "# ----------------------------------------------------------------------
# zsw_eco.frozen.toml  Frozen parts of the header-flag ECO
# ----------------------------------------------------------------------
# Written by flow/eco/frozen.tcl (make eco-frozen) from the ECO's stage
# reports. Do not edit: a new base or patch writes it again.

\[frozen\]
start = \"$base_def\"
keep  = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]
reason = \"The ECO adds the header flags' cones and flip-flops to the base's routed database. Under placement, the logic cells of the old cones that no register reads any longer are removed. Under clock_tree, each new flip-flop is a new sink of an existing leaf net. A base cell moves only where it drives a net that the patch changed and was sized up for the slew and load limits, or lies on a path that the ECO's route left below the setup or hold margin and was sized for it or moved a few sites by that repair, and the legalizer found it room a few rows away. No layer is held, because the router moves the wires of neighbouring nets to make way for the changed ones. The power grid is special wiring, which the router does not touch.\"
except = \[
    # cells of the old cones that the patch left without a load
[toml_list $removed]
    # new flip-flops, each on the leaf net of its nearest flip-flop
[toml_list $flops][expr {[llength $moved] ? "\n    # base cells sized up for the limits or for timing, or moved by that repair\n[toml_list $moved]" : ""}]
\]
"

if {[file exists $out_file]} {
    set channel [open $out_file]
    set old [read $channel]
    close $channel
    if {$old eq $text} {
        exit 0
    }
}
set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "frozen: wrote $out_file with [llength $removed] removed cells, [llength $flops] flops and [llength $moved] moved cells"
