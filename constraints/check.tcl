# ----------------------------------------------------------------------
# check.tcl  Reads a netlist with one mode's SDC and reports
# ----------------------------------------------------------------------
# openroad -exit constraints/check.tcl, with NETLIST, SDC and REPORT in
# the environment, from the repository root.

set kit $::env(PDK_ROOT)/sky130A/libs.ref

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

read_verilog $::env(NETLIST)
link_design zsw
read_sdc $::env(SDC)

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report $::env(REPORT)
with_output_to_variable setup_text { check_setup -verbose }
with_output_to_variable endpoint_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained [llength [lrange [split [string trim $endpoint_text] \n] 1 end]]

set out [open $report w]
puts $out "check_setup:"
puts $out [expr {[string trim $setup_text] eq "" ? "  clean" : $setup_text}]
puts $out "unconstrained endpoints: $unconstrained"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    puts $out [format "worst setup slack %-5s %s ns" $name $worst]
}
close $out
puts [read [set channel [open $report]]][close $channel]

if {[string trim $setup_text] ne "" || $unconstrained > 0} {
    puts stderr "constraints check failed: see $report"
    exit 1
}
