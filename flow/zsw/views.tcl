# ----------------------------------------------------------------------
# views.tcl  Liberty view of ZSW for one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
set corner_name $::env(VIEW_CORNER)
set corner ""
foreach {role lib} $corner_libs {
    if {[string match "*__$corner_name.lib" $lib]} { set corner $role }
}
if {$corner eq ""} { fail "no Liberty for corner $corner_name" }

# A view with several corners loaded takes the slow corner's clock to
# output, so each corner is written in a run of its own. The SDC's
# driving cells name the slow library and would count into every arc,
# so a copy without them is read.
read_physical_views
read_timing_views $corner
read_db [stage_file 6_finish odb]
set ::clock_tree_built 1
set sdc_copies {}
foreach sdc $sdc_files {
    set text [read [set channel [open $sdc]]]
    close $channel
    set copy $layout_dir/6_finish/[file rootname [file tail $sdc]]_view.sdc
    set channel [open $copy w]
    puts $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
    close $channel
    lappend sdc_copies $copy
}
set sdc_files $sdc_copies
read_constraints
set_propagated_clock [all_clocks]
read_spef [stage_file 6_finish spef]

write_timing_model -library_name ${design}_$corner_name -cell_name $design \
    $layout_dir/6_finish/${design}_$corner_name.lib
