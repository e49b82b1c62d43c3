# ----------------------------------------------------------------------
# options.tcl  Own options of the place-and-route tool
# ----------------------------------------------------------------------

# laypnr's repair left every failing path "out of reach" (RSZ-9960) at its
# default cost. Trading 20 um2 of area per ns of period and closing the
# reachable paths took the first placement from -1.97 to -0.69 ns for 0.2%
# more area.
set_opt_config -area_per_period 20 -close_reachable 1

# laypnr's tree builder spends skew on setup paths unless -no_timing is
# given. It clocked the north band about 1 ns after the south band, and
# 41 of the 286 port registers stood more than 0.5 ns from the mean
# arrival at the slow corner. -max_skew sets the bound of the balanced
# tree, which also kept its latency 1 ns shorter than -no_timing alone.
set ::clock_tree_options [list -no_timing -max_skew $::clock_max_skew]

# The ECO's route cured the antenna ratios of the nets that it routes
# again with diodes: 7 on run 16i's base, which took the cells that the
# ECO adds to 152 against the specification's 150. -bridge_antennas cures
# them with metal bridges alone and adds no cell.
set ::eco_route_options [list -bridge_antennas]

