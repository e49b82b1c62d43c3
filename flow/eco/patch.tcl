# ----------------------------------------------------------------------
# patch.tcl  Changed register cones copied into the base database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
interp recursionlimit {} 100000

read_physical_views
read_db $base_db
set out $eco_dir/1_patch
file mkdir $out

# ----------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------

read_connections base $base_connections
read_connections patched $patched_connections
read_cell_functions $cell_lib_dir/[dict get $corner_libs slow]
seed_start_points $eco_patterns
index_base_values

set changed {}
set new_flops {}
foreach endpoint [endpoints patched] {
    lassign $endpoint kind name pin net
    if {$kind eq "port"} {
        set base_nets [lmap port $output_ports(base) {expr {[lindex $port 0] eq $name ? [lindex $port 1] : [continue]}}]
        if {[llength $base_nets] != 1 || [differs [lindex $base_nets 0] $net]} {
            fail "the cone of output port $name changed, which this ECO does not copy"
        }
        continue
    }
    if {![info exists master(base,$name)]} {
        if {[lsearch -exact $new_flops $name] < 0} {
            lappend new_flops $name
        }
        lappend changed $endpoint
        continue
    }
    if {[cell_function $master(base,$name)] ne [cell_function $master(patched,$name)]} {
        fail "$name is $master(base,$name) in the base and $master(patched,$name) in the patch"
    }
    set base_pins $pins(base,$name)
    if {![dict exists $base_pins $pin] || [differs [dict get $base_pins $pin] $net]} {
        lappend changed $endpoint
    }
}
foreach name $cells(base) {
    if {[cell_kind $master(base,$name)] eq "state" && ![info exists master(patched,$name)]} {
        fail "state cell $name of the base is not in the patched netlist"
    }
}
puts "patch  [llength $changed] changed endpoints, [llength $new_flops] new flops"

# ----------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------

# The database holds scan flops, so a new flop takes the scan twin that the
# base's swap would have given it. Its clock and scan pins are joined by
# the stitch stage.
foreach name $new_flops {
    set inst [new_cell [scan_twin $master(patched,$name)] $name {0 0}]
    $inst setPlacementStatus NONE
    mark $inst eco_added
}

# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

set copied_cells {}
set removed_cells {}
set report [open $out/patch.rpt w]
foreach endpoint $changed {
    lassign $endpoint - name pin net
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is not in the database"
    }
    set iterm [iterm_of $inst $pin]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[lsearch -exact $new_flops $name] < 0} {
            fail "the clock of $name changed, which this ECO does not copy"
        }
        continue
    }
    set old [$iterm getNet]
    set new [copy_net $net]
    if {$old eq $new} continue
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $new
    mark_reroute $new
    mark_reroute $old
    puts $report "changed  $name/$pin"
    sweep $old
}

foreach name $copied_cells {
    puts $report "added    $eco_prefix$name $master(patched,$name)"
}
foreach name $new_flops {
    puts $report "added    $name [[[[block] findInst $name] getMaster] getName]"
}
foreach cell $removed_cells {
    puts $report "removed  [join $cell { }]"
}
close $report
puts "patch  [llength $copied_cells] logic cells and [llength $new_flops] flops added, [llength $removed_cells] cells removed"

# ----------------------------------------------------------------------
# Supplies and database
# ----------------------------------------------------------------------

connect_supplies
save_stage 1_patch
