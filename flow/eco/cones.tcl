# ----------------------------------------------------------------------
# cones.tcl  Register cones of two netlists and their copy
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------

# state: flip-flops, latches, clock gates and banks, which end and start
# the cones; tie: constant cells; logic: every other cell.
proc cell_kind {master_name} {
    global kind_cache
    if {[info exists kind_cache($master_name)]} {
        return $kind_cache($master_name)
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name in the libraries"
    }
    set kind logic
    if {[$master isBlock] || [regexp {__(s?dl(x|r|clkp)|s?e?df)} $master_name]} {
        set kind state
    } elseif {[regexp {__conb_} $master_name]} {
        set kind tie
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            set kind state
        }
    }
    set kind_cache($master_name) $kind
    return $kind
}

proc pin_direction {master_name pin} {
    global direction_cache
    if {![info exists direction_cache($master_name,$pin)]} {
        set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin]
        if {$mterm eq "NULL"} {
            fail "$master_name has no pin $pin"
        }
        set direction_cache($master_name,$pin) [$mterm getIoType]
    }
    return $direction_cache($master_name,$pin)
}

# Function of a cell, which sizing leaves alone: the master less its drive.
proc cell_function {master_name} {
    return [regsub {_[0-9]+$} $master_name ""]
}

# Scan twin of a flop master, as the base's scan swap chose it.
proc scan_twin {master_name} {
    if {![regexp "^$::cell_prefix\(e?df\[a-z\]+\)_(\\d+)\$" $master_name -> kind drive]} {
        fail "$master_name is no flop that scan can replace"
    }
    foreach candidate [list "$::cell_prefix\s${kind}_$drive" "$::cell_prefix\s${kind}_1"] {
        if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
            return $candidate
        }
    }
    fail "no scan twin for $master_name"
}

# ----------------------------------------------------------------------
# Netlists as connection lists
# ----------------------------------------------------------------------

# Reads a file of connections.tcl under a key (base or patched):
# master(KEY,CELL), pins(KEY,CELL), driver(KEY,NET), cells(KEY) and
# output_ports(KEY).
proc read_connections {key file} {
    global master pins driver cells output_ports
    set cells($key) {}
    set output_ports($key) {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            cell {
                lassign $line - name cell_master connections
                set master($key,$name) $cell_master
                set pins($key,$name) $connections
                lappend cells($key) $name
                foreach {pin net} $connections {
                    if {[pin_direction $cell_master $pin] eq "OUTPUT"} {
                        set driver($key,$net) [list cell $name $pin]
                    }
                }
            }
            port {
                lassign $line - name direction net
                if {$direction eq "INPUT"} {
                    set driver($key,$net) [list port $name]
                } else {
                    lappend output_ports($key) [list $name $net]
                }
            }
        }
    }
    close $channel
    return [llength $cells($key)]
}

# ----------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------

# Output functions of the logic cells, from the Liberty file, as Tcl
# expressions over the array v of input values.
proc read_cell_functions {liberty} {
    global cell_functions
    set channel [open $liberty]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            set function [string map {! ~} $function]
            set function [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $function {$v(\1)}]
            set cell_functions($cell,$pin) "($function) & \$mask"
        }
    }
    close $channel
}

# Each start point (register or bank output, input port) gets the same
# random word in both netlists, drawn in the order of its name.
proc seed_start_points {width} {
    global start_values start_bits mask driver master
    set mask [expr {(1 << $width) - 1}]
    set names {}
    set in_base {}
    foreach key [array names driver] {
        lassign $driver($key) kind name pin
        set netlist [lindex [split $key ,] 0]
        if {$kind eq "port"} {
            set start "port:$name"
        } elseif {[cell_kind $master($netlist,$name)] eq "state"} {
            set start "cell:$name/$pin"
        } else {
            continue
        }
        lappend names $start
        if {$netlist eq "base"} {
            dict set in_base $start 1
        }
    }
    expr {srand(1)}
    set index 0
    set ::new_start_bits 0
    foreach name [lsort -unique $names] {
        set start_bits($name) [expr {1 << $index}]
        if {![dict exists $in_base $name]} {
            set ::new_start_bits [expr {$::new_start_bits | $start_bits($name)}]
        }
        incr index
        set value 0
        for {set bit 0} {$bit < $width} {incr bit 30} {
            set value [expr {($value << 30) | int(rand() * (1 << 30))}]
        }
        set start_values($name) [expr {$value & $mask}]
    }
}

proc evaluate {key inst pin} {
    global master pins cell_functions mask
    set cell_master $master($key,$inst)
    if {![info exists cell_functions($cell_master,$pin)]} {
        fail "no function for $cell_master/$pin in the Liberty file"
    }
    foreach {input net} $pins($key,$inst) {
        if {[pin_direction $cell_master $input] ne "OUTPUT"} {
            set v($input) [value $key $net]
        }
    }
    return [expr $cell_functions($cell_master,$pin)]
}

# A net's value over all random patterns. Registers hold their drawn word,
# and an inverted output its complement, so that Q and Q_N agree.
proc value {key net} {
    global values driver master start_values mask
    if {[info exists values($key,$net)]} {
        return $values($key,$net)
    }
    if {![info exists driver($key,$net)]} {
        set result 0
    } else {
        lassign $driver($key,$net) kind name pin
        if {$kind eq "port"} {
            set result $start_values(port:$name)
        } else {
            switch [cell_kind $master($key,$name)] {
                state {
                    if {[regexp {^(Q)_N$} $pin -> true_pin] && [info exists start_values(cell:$name/$true_pin)]} {
                        set result [expr {~$start_values(cell:$name/$true_pin) & $mask}]
                    } else {
                        set result $start_values(cell:$name/$pin)
                    }
                }
                tie     { set result [expr {$pin eq "HI" ? $mask : 0}] }
                default { set result [evaluate $key $name $pin] }
            }
        }
    }
    set values($key,$net) $result
    return $result
}

# Start points that a net depends on, one bit each.
proc support {key net} {
    global supports driver master pins start_bits
    if {[info exists supports($key,$net)]} {
        return $supports($key,$net)
    }
    set supports($key,$net) 0
    if {![info exists driver($key,$net)]} {
        return 0
    }
    lassign $driver($key,$net) kind name pin
    if {$kind eq "port"} {
        set result $start_bits(port:$name)
    } else {
        set cell_master $master($key,$name)
        switch [cell_kind $cell_master] {
            state {
                set true_pin [regsub {_N$} $pin ""]
                set result [expr {[info exists start_bits(cell:$name/$true_pin)] ?
                                  $start_bits(cell:$name/$true_pin) : $start_bits(cell:$name/$pin)}]
            }
            tie { set result 0 }
            default {
                set result 0
                foreach {input input_net} $pins($key,$name) {
                    if {[pin_direction $cell_master $input] ne "OUTPUT"} {
                        set result [expr {$result | [support $key $input_net]}]
                    }
                }
            }
        }
    }
    set supports($key,$net) $result
    return $result
}

# A patched net computes something else than a base net when its value
# differs, or when it reads a start point that the base lacks, such as a
# new flop. A start point of both netlists that only one of the nets reads
# is taken for redundant logic that one synthesis kept and the other
# dropped. The patched synthesis decoded the pre-trigger field anew, and
# the cones of the window's 32 mark registers read registers there that
# the base's did not, with equal values. Copying them took the ECO to 214
# cells (run 22).
proc differs {base_net patched_net} {
    if {[value base $base_net] != [value patched $patched_net]} {
        return 1
    }
    return [expr {([support patched $patched_net] & $::new_start_bits) != 0}]
}

proc ones {value} {
    return [regexp -all 1 [format %llb $value]]
}

# Input pins of state cells and output ports, as {cell pin net} and
# {port name net}.
proc endpoints {key} {
    global master pins cells output_ports
    set result {}
    foreach name $cells($key) {
        if {[cell_kind $master($key,$name)] ne "state"} continue
        foreach {pin net} $pins($key,$name) {
            if {[pin_direction $master($key,$name) $pin] ne "OUTPUT"} {
                lappend result [list cell $name $pin $net]
            }
        }
    }
    foreach port $output_ports($key) {
        lassign $port name net
        lappend result [list port $name "" $net]
    }
    return $result
}

# ----------------------------------------------------------------------
# Marks kept in the database between the stages
# ----------------------------------------------------------------------

proc mark {object name} {
    if {[odb::dbBoolProperty_find $object $name] eq "NULL"} {
        odb::dbBoolProperty_create $object $name 1
    }
}

proc marked {object name} {
    return [expr {[odb::dbBoolProperty_find $object $name] ne "NULL"}]
}

# Nets whose pins changed are routed again by the route stage.
proc mark_reroute {net} {
    if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
        mark $net eco_reroute
    }
}

proc added_cells {} {
    set result {}
    foreach inst [[block] getInsts] {
        if {[marked $inst eco_added]} {
            lappend result $inst
        }
    }
    return $result
}

# ----------------------------------------------------------------------
# Copy of the patched cones into the database
# ----------------------------------------------------------------------

# Database net that carries the value of a base net: the output of the
# base's own cell where that cell is still in the database with the same
# function, else empty. An output without a net gets one only when create
# is set, so that the index leaves the database as it is.
proc base_net {base {create 1}} {
    global driver master
    lassign $driver(base,$base) kind name pin
    if {$kind eq "port"} {
        return [port_net $name]
    }
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        return ""
    }
    set cell_master [[$inst getMaster] getName]
    if {[cell_kind $cell_master] ne "state" &&
        [cell_function $cell_master] ne [cell_function $master(base,$name)]} {
        return ""
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return ""
    }
    if {[$iterm getNet] eq "NULL"} {
        if {!$create} {
            return ""
        }
        $iterm connect [new_net "$::eco_prefix[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

# Base nets by value. A value with fewer than eco_min_ones ones or zeros
# says too little to stand for a function, so such nets are copied.
proc index_base_values {} {
    global base_by_value driver mask
    set width [ones $mask]
    foreach key [lsort [array names driver base,*]] {
        set net [string range $key 5 end]
        set value [value base $net]
        set count [ones $value]
        if {$count < $::eco_min_ones || $count > $width - $::eco_min_ones} continue
        if {[base_net $net 0] ne ""} {
            lappend base_by_value($value) $net
        }
    }
}

# Database net for a net of the patched netlist: the start point of the
# same name, a base net that computes the same, or else a copy of its
# cone.
proc copy_net {net} {
    global copied driver master base_by_value
    if {[info exists copied($net)]} {
        return $copied($net)
    }
    if {![info exists driver(patched,$net)]} {
        fail "net $net of the patched netlist has no driver"
    }
    lassign $driver(patched,$net) kind name pin
    if {$kind eq "port"} {
        set copied($net) [port_net $name]
        return $copied($net)
    }
    if {[cell_kind $master(patched,$name)] eq "state"} {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            fail "state cell $name of the patched netlist is not in the database"
        }
        set iterm [iterm_of $inst $pin]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [new_net [unique_net_name $net]]
        }
        set copied($net) [$iterm getNet]
        return $copied($net)
    }
    set value [value patched $net]
    if {[info exists base_by_value($value)]} {
        foreach base $base_by_value($value) {
            if {![differs $base $net]} {
                set copied($net) [base_net $base]
                return $copied($net)
            }
        }
    }
    copy_cell $name
    return $copied($net)
}

proc unique_net_name {name} {
    if {[[block] findNet $name] eq "NULL" && [[block] findInst $name] eq "NULL"} {
        return $name
    }
    return "$::eco_prefix$name"
}

# A logic or tie cell of the patched netlist, with its outputs on new nets
# and its inputs on copies of their cones.
proc copy_cell {name} {
    global copied master pins
    set cell_master $master(patched,$name)
    set inst [new_cell $cell_master "$::eco_prefix$name" {0 0}]
    $inst setPlacementStatus NONE
    mark $inst eco_added
    foreach {pin net} $pins(patched,$name) {
        if {[pin_direction $cell_master $pin] eq "OUTPUT"} {
            set new [new_net "$::eco_prefix$net"]
            [iterm_of $inst $pin] connect $new
            mark_reroute $new
            set copied($net) $new
        }
    }
    foreach {pin net} $pins(patched,$name) {
        if {[pin_direction $cell_master $pin] ne "OUTPUT"} {
            set source [copy_net $net]
            [iterm_of $inst $pin] connect $source
            mark_reroute $source
        }
    }
    lappend ::copied_cells $name
}

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A net that lost its last load takes its driver with it, if that is a
# logic or tie cell whose every output is unloaded, and so on up its cone.
proc sweep {net} {
    if {$net eq "NULL" || [net_loads $net] > 0} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        return
    }
    set inst [$driver getInst]
    if {[cell_kind [[$inst getMaster] getName]] eq "state"} {
        return
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[net_loads $other] > 0} {
                return
            }
            lappend outputs $other
        } else {
            lappend inputs $other
        }
    }
    lappend ::removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    foreach input [lsort -unique $inputs] {
        mark_reroute $input
        sweep $input
    }
}
