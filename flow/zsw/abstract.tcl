# ----------------------------------------------------------------------
# abstract.tcl  Abstract LEF and netlist of ZSW
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set out $::env(HANDOFF_OUT)

read_physical_views
read_db $::env(HANDOFF_DB)

write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog -remove_cells [concat $fill_cells $decap_cells [list $tap_cell]] $out/$design.v
