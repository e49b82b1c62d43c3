# ----------------------------------------------------------------------
# zsw_func.sdc  Functional mode constraints of the ZSW block
# ----------------------------------------------------------------------

set zsw_mode func
source [file join [file dirname [info script]] zsw.sdc]
