# ----------------------------------------------------------------------
# placement_check.tcl  Legal placement of a ZSW layout database
# ----------------------------------------------------------------------

read_db $::env(CHECK_DB)

if {[catch {check_placement -verbose} message]} {
    puts "FAIL  placement: $message"
    exit 1
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        puts "FAIL  placement: [$inst getName] is not placed"
        exit 1
    }
    incr cells
}
puts "PASS  placement legal, $cells instances"
