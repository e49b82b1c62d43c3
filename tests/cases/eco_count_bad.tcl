#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# eco_count_bad.tcl  Bad inputs for the ECO cell count
# ----------------------------------------------------------------------
# tclsh eco_count_bad.tcl added|moved BASE.def ECO.def OUT.def

# A copy of the ECO's DEF with 151 more buffers, which are over the limit
# of added cells on their own, or with 301 cells of the base a site to the
# right, one more than the limit of moved cells.
lassign $argv kind base_file eco_file out_file
set sites {added 151 moved 301}
if {![dict exists $sites $kind] || [llength $argv] != 4} {
    puts stderr "usage: tclsh eco_count_bad.tcl added|moved BASE.def ECO.def OUT.def"
    exit 2
}
set wanted [dict get $sites $kind]

set channel [open $base_file]
set base_names [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+sky130_fd_sc_hd__(?!fill|decap|tap)} $line -> name]} {
        dict set base_names $name 1
    }
}
close $channel

set input [open $eco_file]
set output [open $out_file w]
set done 0
while {[gets $input line] >= 0} {
    if {$kind eq "added" && [regexp {^COMPONENTS\s+(\d+)\s*;} $line -> count]} {
        puts $output "COMPONENTS [expr {$count + $wanted}] ;"
        for {set index 0} {$index < $wanted} {incr index} {
            puts $output "    - bad_count_buffer_$index sky130_fd_sc_hd__buf_1 + PLACED ( 0 0 ) N ;"
        }
        set done $wanted
        continue
    }
    if {$kind eq "moved" && $done < $wanted &&
        [regexp {^(\s*-\s+(\S+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$} $line -> head name x tail] &&
        [dict exists $base_names $name]} {
        set line "$head[expr {$x + 460}]$tail"
        incr done
    }
    puts $output $line
}
close $input
close $output
if {$done != $wanted} {
    puts stderr "eco_count_bad: only $done of $wanted cells changed"
    exit 1
}
puts "eco_count_bad: $done cells $kind in $out_file"
