# ----------------------------------------------------------------------
# options.tcl  Own options of the place-and-route tool
# ----------------------------------------------------------------------

# laypnr's repair left every failing path "out of reach" (RSZ-9960) at its
# default cost. Trading 20 um2 of area per ns of period and closing the
# reachable paths took the first placement from -1.97 to -0.69 ns for 0.2%
# more area.
set_opt_config -area_per_period 20 -close_reachable 1
