# ----------------------------------------------------------------------
# sizing.tcl  Drivers sized up against the slew and load limits
# ----------------------------------------------------------------------

# Drivers of nets over the slew or capacitance limit at the slow corner
# are sized up within their cell family, one drive strength a pass, on the
# parasitics that the stage has loaded. Where the routes run round the
# crowded spine and south band, a buffer's new nets are routed round them
# too, while a stronger driver keeps the net and its route. The goal is
# margin percent inside the design limit. Clock nets, the banks and the
# cells of eco_fixed_cells keep their size.
proc cell_families {} {
    set families {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(.*)_(\d+)$} $name -> base size]} continue
            set barred 0
            foreach pattern [concat $::dont_use $::eco_fixed_cells] {
                if {[string match $pattern $name]} { set barred 1 }
            }
            if {$barred || [llength [get_lib_cells -quiet */$name]] == 0} continue
            dict lappend families $base [list $size $name]
        }
    }
    dict for {base sizes} $families {
        dict set families $base [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}]
    }
    return $families
}

# pins over a limit (slew or capacitance) at a corner, from the timer's
# report written to file
proc limit_pins {kind corner file} {
    report_check_types -max_$kind -corner $corner -violators > $file
    set pins {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $handle
    return [lsort -unique $pins]
}

proc upsize_slew_drivers {margin file} {
    set families [cell_families]
    set goal [expr {$::design_slew_limit * (1.0 - $margin / 100.0)}]
    set_max_transition $goal [current_design]
    set total 0
    for {set pass 1} {$pass <= $::size_passes} {incr pass} {
        set drivers {}
        foreach name [concat [limit_pins slew slow $file] [limit_pins capacitance slow $file]] {
            set iterm [[block] findITerm [string map {\\ ""} $name]]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    dict set drivers [[$driver getInst] getName] [$driver getInst]
                }
            }
        }
        set sized 0
        set kept {}
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            set larger ""
            if {[regexp {^(.*)_(\d+)$} $master -> base size] && [dict exists $families $base]} {
                set sizes [dict get $families $base]
                set index [lsearch -exact $sizes $master]
                if {$index >= 0 && $index < [llength $sizes] - 1} {
                    set larger [lindex $sizes [expr {$index + 1}]]
                }
            }
            if {$larger eq ""} {
                dict incr kept $master
                continue
            }
            replace_cell $name $larger
            incr sized
        }
        incr total $sized
        puts "sizing  pass $pass: [dict size $drivers] drivers of nets over [format %.3f $goal] ns or their load limit, $sized sized up, kept: $kept"
        if {$sized == 0} break
    }
    set_max_transition $::design_slew_limit [current_design]
    puts "sizing  $total drivers sized up"
    return $total
}

# Nets still over the slew goal once their drivers are at the largest
# size are long ones, such as those from the repeater band to both ends
# of the south band. Every other net is held while repair buffers them,
# so that the round changes only these.
proc buffer_slew_nets {margin file} {
    set goal [expr {$::design_slew_limit * (1.0 - $margin / 100.0)}]
    set_max_transition $goal [current_design]
    set nets {}
    foreach name [concat [limit_pins slew slow $file] [limit_pins capacitance slow $file]] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} continue
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} continue
        dict set nets [get_full_name $net] $net
    }
    set_max_transition $::design_slew_limit [current_design]
    set before [llength [[block] getInsts]]
    if {[dict size $nets]} {
        set_dont_touch [get_nets *]
        unset_dont_touch [dict values $nets]
        set_dont_use $::eco_small_buffers
        repair_design -slew_margin $margin -cap_margin $margin
        unset_dont_use $::eco_small_buffers
        unset_dont_touch [get_nets *]
    }
    set added [expr {[llength [[block] getInsts]] - $before}]
    puts "sizing  [dict size $nets] nets over [format %.3f $goal] ns with their drivers at the largest size, $added buffers added"
    return $added
}
