# ----------------------------------------------------------------------
# connections.tcl  Cells and connections of a netlist, as Tcl lists
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_verilog $::env(CONNECTIONS_NETLIST)
link_design $design

# one line a cell: name, master, then pin and net of each signal pin
set out [open $::env(CONNECTIONS_FILE) w]
foreach name [lsort [lmap inst [[block] getInsts] {$inst getName}]] {
    set inst [[block] findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    puts $out [list cell [$inst getName] [[$inst getMaster] getName] $pins]
}

# and one a port: name, direction, net
foreach name [lsort [lmap bterm [[block] getBTerms] {$bterm getName}]] {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        puts $out [list port [$bterm getName] [$bterm getIoType] [$net getName]]
    }
}
close $out
puts "connections  [llength [[block] getInsts]] cells of $::env(CONNECTIONS_NETLIST)"
