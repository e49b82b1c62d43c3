# ----------------------------------------------------------------------
# views.tcl  Parasitics and Liberty of ZSW at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set revision    $::env(HANDOFF_REVISION)
set corner_name $::env(VIEW_CORNER)
set out         $::env(HANDOFF_OUT)
set work        $out/work
file mkdir $work

set corner ""
foreach {role lib} $corner_libs {
    if {[string match "*__$corner_name.lib" $lib]} { set corner $role }
}
if {$corner eq ""} { fail "no Liberty for corner $corner_name" }

# A view with several corners loaded takes the slow corner's clock to
# output, so each corner is written in a session of its own.
read_physical_views
read_timing_views $corner
read_db $::env(HANDOFF_DB)
set_cut_resistances
set ::clock_tree_built 1

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set spef $out/${design}_$corner_name.spef
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $spef

# ----------------------------------------------------------------------
# Functional constraints without port drivers
# ----------------------------------------------------------------------

# The driving cell names the slow library and would count into every
# input arc, so the view is written from a copy of the constraints
# without it, and the chip's own drivers time the inputs.
set channel [open $::env(ZSW_SDC)]
set text [read $channel]
close $channel
set sdc_copy $work/zsw_func_${corner_name}.sdc
set channel [open $sdc_copy w]
puts $channel "set zsw_mode func"
puts $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
close $channel
set sdc_files [list $sdc_copy]
read_constraints
set_propagated_clock [all_clocks]

# The load of set_load counts only once the parasitics are read after it.
read_spef $spef

# ----------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${revision}_$corner_name -cell_name $design \
    $out/${design}_$corner_name.lib
