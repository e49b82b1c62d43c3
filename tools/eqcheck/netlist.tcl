# ----------------------------------------------------------------------
# netlist.tcl  Writes a layout stage's netlist for eqcheck, in laypnr
# ----------------------------------------------------------------------
# ODB and NETLIST in the environment.

read_db $::env(ODB)

# Taps, fill and decap have no logic, and eqcheck reads cells by Liberty.
set physical {}
foreach master {tapvpwrvgnd_1 fill_1 fill_2 fill_4 fill_8 decap_3 decap_4 decap_6 decap_8 decap_12 diode_2} {
    lappend physical sky130_fd_sc_hd__$master
}
write_verilog -remove_cells $physical $::env(NETLIST)
