# ----------------------------------------------------------------------
# shift_cell.tcl  Bad input for the placement check
# ----------------------------------------------------------------------

# One standard cell moved by half a site, off the row's site grid.
read_db $::env(CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 230}] $y
        puts "moved [$inst getName] by 0.23 um"
        break
    }
}
write_db $::env(BAD_DB)
