# ----------------------------------------------------------------------
# cell_lef.awk  Run-time copy of the kit's merged cell LEF
# ----------------------------------------------------------------------
# awk -f cell_lef.awk sky130_fd_sc_hd_merged.lef > copy.lef
#
# The set flip-flops sdfstp_1, _2 and _4 join the first li1 strip of
# SET_B to the pin's met1 strap with a contact at (6.64, 1.445) to
# (6.81, 1.615) um, which their layouts hold and the kit's abstract leaves
# out. The copy adds it to that port, as the abstract gives it in the
# pin's second port and in SCE's ports, so that the router sees it.

/^MACRO sky130_fd_sc_hd__sdfstp_[124]$/ { in_cell = 1 }
/^END sky130_fd_sc_hd__sdfstp_[124]$/   { in_cell = 0 }
in_cell && /^  PIN SET_B$/              { in_pin = 1 }
in_cell && /^  END SET_B$/              { in_pin = 0 }
{ print }
in_pin && /^        RECT 6\.640000 1\.445000 7\.065000 1\.765000 ;$/ {
    print "      LAYER mcon ;"
    print "        RECT 6.640000 1.445000 6.810000 1.615000 ;"
    added++
}
END {
    if (added != 3) {
        print "cell_lef.awk: " added + 0 " contacts added where 3 were expected" > "/dev/stderr"
        exit 1
    }
}
