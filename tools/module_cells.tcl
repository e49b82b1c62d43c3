#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# module_cells.tcl  Cells by module from gatesyn's hierarchical cell usage
# ----------------------------------------------------------------------
# tclsh tools/module_cells.tcl CELLS_BY_MODULE.rpt > TABLE

set report [open [lindex $argv 0]]
set module ""
set own_cells   [dict create]
set own_flops   [dict create]
set children    [dict create]
foreach line [split [read $report] \n] {
    if {[regexp {^=== (.+) ===} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "" : $name}]
        if {$module ne ""} {
            dict set own_cells $module 0
            dict set own_flops $module 0
            dict set children  $module {}
        }
        continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s+(\d+)\s+[\d.]+\s+cells$} $line -> count]} {
        dict set own_cells $module $count
    } elseif {[regexp {^\s+(\d+)\s+-\s+  (\S+)$} $line -> count child]} {
        dict lappend children $module $child $count
    } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+sky130_fd_sc_hd__(s?e?df|dl[rx])} $line -> count]} {
        dict incr own_flops $module $count
    }
}
close $report

# ----------------------------------------------------------------------
# Totals through the hierarchy
# ----------------------------------------------------------------------

proc subtree {module} {
    global own_cells own_flops children
    set cells [dict get $own_cells $module]
    set flops [dict get $own_flops $module]
    foreach {child count} [dict get $children $module] {
        lassign [subtree $child] child_cells child_flops
        incr cells [expr {$count * $child_cells}]
        incr flops [expr {$count * $child_flops}]
    }
    list $cells $flops
}

proc walk {module copies} {
    global instances totals flops children
    set base [regsub {(__[0-9a-f]{8})?(\$\d+)?$} $module ""]
    lassign [subtree $module] cells registers
    dict incr instances $base $copies
    dict incr totals    $base [expr {$copies * $cells}]
    dict incr flops     $base [expr {$copies * $registers}]
    foreach {child count} [dict get $children $module] {
        walk $child [expr {$copies * $count}]
    }
}

set instances [dict create]
set totals    [dict create]
set flops     [dict create]
walk zsw 1

# cells and registers count every instance, submodules included
puts [format "%-24s %9s %12s %12s" module instances cells registers]
foreach base [lsort [dict keys $totals]] {
    puts [format "%-24s %9d %12d %12d" $base [dict get $instances $base] [dict get $totals $base] [dict get $flops $base]]
}
