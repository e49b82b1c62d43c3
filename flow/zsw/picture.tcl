# ----------------------------------------------------------------------
# picture.tcl  Layout picture of the ZSW block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible $::env(PICTURE_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_POWER)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
