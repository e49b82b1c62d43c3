#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# eco_count.tcl  Cells added and moved by the ECO
# ----------------------------------------------------------------------
# tclsh checks/eco_count.tcl BASE.def ECO.def

set added_limit 150
set moved_limit 300

# Fill carries no logic and comes back wherever a gap opens, so it is
# counted apart and judged by no limit.
set fill_pattern {^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_[0-9]+$}

# name -> {master status x y orientation} from a DEF's COMPONENTS
proc read_components {file} {
    set channel [open $file]
    set inside 0
    set declared -1
    set components [dict create]
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;} \
                $line -> name master status x y orientation]} {
            dict set components $name [list $master $status $x $y $orientation]
        } elseif {[regexp {^\s*-\s} $line]} {
            puts "FAIL  eco count: unread component line in $file: $line"
            exit 1
        }
    }
    close $channel
    if {$declared < 0 || [dict size $components] != $declared} {
        puts "FAIL  eco count: $file declares $declared components and [dict size $components] were read"
        exit 1
    }
    return $components
}

lassign $argv base_file eco_file
if {[llength $argv] != 2} {
    puts "usage: tclsh eco_count.tcl BASE.def ECO.def"
    exit 2
}
set base [read_components $base_file]
set eco  [read_components $eco_file]

# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------

foreach kind {added removed moved resized fill_added fill_removed} {
    set count($kind) 0
}
set examples {}
dict for {name cell} $eco {
    lassign $cell master status x y orientation
    set fill [regexp $fill_pattern $master]
    if {![dict exists $base $name]} {
        incr count([expr {$fill ? "fill_added" : "added"}])
        continue
    }
    lassign [dict get $base $name] base_master - base_x base_y base_orientation
    if {$x != $base_x || $y != $base_y || $orientation ne $base_orientation} {
        incr count(moved)
        if {[llength $examples] < 5} {
            lappend examples $name
        }
    }
    if {$master ne $base_master} {
        incr count(resized)
    }
}
dict for {name cell} $base {
    if {![dict exists $eco $name]} {
        incr count([expr {[regexp $fill_pattern [lindex $cell 0]] ? "fill_removed" : "removed"}])
    }
}

puts [format "eco count  %-14s %6d  (limit %d)" added $count(added) $added_limit]
puts [format "eco count  %-14s %6d  (limit %d)" moved $count(moved) $moved_limit]
foreach kind {removed resized fill_added fill_removed} {
    puts [format "eco count  %-14s %6d" $kind $count($kind)]
}
if {[llength $examples]} {
    puts "eco count  moved, such as: [join $examples {, }]"
}

set failed 0
if {$count(added) > $added_limit} {
    puts "FAIL  eco count: $count(added) cells added, over $added_limit"
    set failed 1
}
if {$count(moved) > $moved_limit} {
    puts "FAIL  eco count: $count(moved) cells moved, over $moved_limit"
    set failed 1
}
if {!$failed} {
    puts "PASS  eco count: $count(added) cells added and $count(moved) moved"
}
exit $failed
