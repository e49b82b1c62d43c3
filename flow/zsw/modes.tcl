# ----------------------------------------------------------------------
# modes.tcl  Constraints of ZSW in one mode, as timed
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(HANDOFF_MODE)
set out  $::env(HANDOFF_OUT)

# The port budgets count from the register that sits nearest the mean
# clock arrival at every corner, so all three are loaded with their own
# parasitics before the constraints are read.
set corners [dict keys $corner_libs]
read_physical_views
read_timing_views $corners
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
foreach corner $corners {
    set lib [dict get $corner_libs $corner]
    regexp {__(.*)\.lib$} $lib -> corner_name
    read_spef -corner $corner $out/${design}_$corner_name.spef
}

set sdc_files [list [file join [file dirname $::env(ZSW_SDC)] zsw_$mode.sdc]]
read_constraints
set_propagated_clock [all_clocks]

# The written file keeps no comments, so a header names its source,
# where the reason for each exception stands.
set sdc $out/${design}_$mode.sdc
write_sdc -digits 4 $sdc
set channel [open $sdc]
set text [read $channel]
close $channel
set channel [open $sdc w]
puts $channel "# Mode $mode of $design, as timed on the routed database. Written from"
puts $channel "# constraints/zsw_$mode.sdc, which gives the reason for each exception."
puts $channel "# Port budgets count from the clock pin of the register nearest the mean"
puts $channel "# clock arrival at every corner (-reference_pin)."
puts -nonewline $channel $text
close $channel
