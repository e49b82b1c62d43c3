# ----------------------------------------------------------------------
# finish.tcl  Final database and extracted slack of ZSW
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
set ::clock_tree_built 1
open_stage $::env(FINISH_FROM) {slow fast}
set_propagated_clock [all_clocks]

set out $layout_dir/6_finish
file mkdir $out

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written before it.
unblock_hidden_contacts
save_stage 6_finish

# ----------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------

# The timer sees the extracted wires only once the SPEF is read back. Each
# corner takes its own extraction rules; the slow corner's SPEF, at which
# the clock tree targets are judged, is the one kept.
foreach corner {fast slow} {
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $out/$design.spef
    read_spef -corner $corner $out/$design.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_utilization
