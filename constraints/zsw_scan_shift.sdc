# ----------------------------------------------------------------------
# zsw_scan_shift.sdc  Scan shift mode constraints of the ZSW block
# ----------------------------------------------------------------------

set zsw_mode scan_shift
source [file join [file dirname [info script]] zsw.sdc]
