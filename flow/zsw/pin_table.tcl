# ----------------------------------------------------------------------
# pin_table.tcl  Pin tables of the integration notes from the DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set design_def $::env(PIN_DEF)
set output     $::env(PIN_TABLE)

read_physical_views
read_def $design_def
set die [[block] getDieArea]

proc um {value} {
    return [format %.2f [microns $value]]
}

# ----------------------------------------------------------------------
# Signal pins by edge, layer and run of bits
# ----------------------------------------------------------------------

# Each bit is placed by the centre of its shape along its edge. A pin
# that touches no edge of the die is an error, because the chip cannot
# reach it.
set bits {}
set supplies {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $bterm
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes, expected 1"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMin] == [$die yMin]} {
        set edge South; set order 0; set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge North; set order 1; set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box xMin] == [$die xMin]} {
        set edge West;  set order 2; set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge East;  set order 3; set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        fail "pin $name touches no edge of the die"
    }
    set port $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> port index
    lappend bits [list $port $index $edge $order $layer $position]
}
if {![llength $bits]} {
    fail "no signal pins in $design_def"
}

# A run is a stretch of consecutive bits of one port on one edge and
# layer at one pitch.
set runs {}
set run {}
set numbered [lmap bit $bits { lreplace $bit 1 1 [expr {[lindex $bit 1] eq "" ? -1 : [lindex $bit 1]}] }]
foreach bit [lsort -index 0 [lsort -integer -index 1 $numbered]] {
    lassign $bit port index edge order layer position
    if {[llength $run]} {
        lassign $run run_port first last run_edge run_order run_layer start end pitch
        set step [expr {$position - $end}]
        if {$port eq $run_port && $index == $last + 1 && $edge eq $run_edge && $layer eq $run_layer &&
            ($pitch eq "" || $step == $pitch)} {
            set run [list $port $first $index $edge $order $layer $start $position $step]
            continue
        }
        lappend runs $run
    }
    set run [list $port $index $index $edge $order $layer $position $position ""]
}
lappend runs $run

# Ports are sorted first, so runs of one port are already in bit order;
# the table lists them by edge and then by place along the edge.
set rows {}
foreach run [lsort -integer -index 6 $runs] {
    lassign $run port first last edge order layer start end pitch
    if {$first < 0} {
        set label $port
    } elseif {$first == $last} {
        set label "$port\[$first\]"
    } else {
        set label "$port\[$last:$first\]"
    }
    set count [expr {$first < 0 ? 1 : $last - $first + 1}]
    if {$pitch ne ""} {
        set pitch [um [expr {abs($pitch)}]]
    }
    lappend rows [list $order $edge $layer $label $count [um $start] [um $end] $pitch]
}
set rows [lsort -integer -index 0 $rows]

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

# One row for each width of shape on each supply pin, so that the ring
# and the straps stand apart. Positions are the shapes' outer edges.
set supply_rows {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $supplies] {
    set groups {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set key [list [[$box getTechLayer] getName] [um [expr {min([$box getDX], [$box getDY])}]]]
            dict lappend groups $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict size $groups]} {
        fail "supply pin [$bterm getName] has no shapes"
    }
    foreach key [lsort -index 1 -real [dict keys $groups]] {
        lassign $key layer width
        set shapes [dict get $groups $key]
        set lows [lsort -integer [lmap shape $shapes { lindex $shape 1 }]]
        set steps [lsort -unique -integer [lmap low [lrange $lows 1 end] previous [lrange $lows 0 end-1] {
            expr {$low - $previous} }]]
        set pitch ""
        if {[llength $shapes] > 2 && [llength $steps] == 1} {
            set pitch [um [lindex $steps 0]]
        }
        set x0 [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 0 }]]
        set y0 [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 1 }]]
        set x1 [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 3 }]]
        lappend supply_rows [list [$bterm getName] [string tolower [$bterm getSigType]] $layer $width \
            [llength $shapes] $pitch "[um $x0] to [um $x1]" "[um $y0] to [um $y1]"]
    }
}

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

proc rule {widths} {
    return [join [lmap width $widths { string repeat = $width }] "  "]
}

proc line {widths cells} {
    set text ""
    foreach width $widths cell $cells {
        append text [format "%-*s  " $width $cell]
    }
    return [string trimright $text]
}

proc table {channel header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    puts $channel [rule $widths]
    puts $channel [line $widths $header]
    puts $channel [rule $widths]
    foreach row $rows {
        puts $channel [line $widths $row]
    }
    puts $channel [rule $widths]
}

set source [file tail [file dirname $design_def]]/[file tail $design_def]
set channel [open $output w]
puts $channel ".. ----------------------------------------------------------------------"
puts $channel ".. [file tail $output]  Pins of the ZSW block, from the final DEF"
puts $channel ".. ----------------------------------------------------------------------"
puts $channel ".. Generated by flow/zsw/pin_table.tcl (make layout-pin-table) from"
puts $channel ".. $source. Do not edit."
puts $channel ""
puts $channel "The signal pins are given in the next table, by edge and then by place"
puts $channel "along the edge. Positions are the pin centres in um from the die's"
puts $channel "lower left corner, x on the south and north edges and y on the west"
puts $channel "and east ones. The table is generated from the final DEF."
puts $channel ""
table $channel {Edge Layer Pins Bits {First (um)} {Last (um)} {Pitch (um)}} \
    [lmap row $rows { lrange $row 1 end }]
puts $channel ""
puts $channel "The supply pins are given in the next table, generated from the same DEF."
puts $channel ""
table $channel {Pin Use Layer {Width (um)} Shapes {Pitch (um)} {x (um)} {y (um)}} $supply_rows
close $channel
puts "pin_table: [llength $bits] signal pins in [llength $rows] rows, [llength $supplies] supply pins in [llength $supply_rows] rows"
