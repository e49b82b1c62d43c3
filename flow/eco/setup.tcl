# ----------------------------------------------------------------------
# setup.tcl  Settings of the header-flag ECO, by stage
# ----------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] zsw setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/eco/cones.tcl

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The base is read from its finished database, the one that its sign-off
# judges, and the ECO's stages are written beside each other in eco_dir.
set eco_dir              $::env(ECO_LAYOUT_DIR)
set layout_dir           $eco_dir
set base_db              $::env(ECO_BASE_DB)
set base_chains          $::env(ECO_BASE_CHAINS)
set base_connections     $eco_dir/1_patch/base.connections
set patched_connections  $eco_dir/1_patch/patched.connections

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# New cells and nets take this prefix ahead of their name in the patched
# netlist, which cannot then clash with a name of the base.
set eco_prefix           eco_

# Both netlists are simulated on eco_patterns random patterns, and each
# net's support is traced. An endpoint whose value differs, or that reads
# a start point that the base's does not, has changed. A patched net that
# a base net matches so, with at least eco_min_ones ones and zeros, is
# taken from the base. Random patterns can miss a rare difference, such as
# a full segment, that the support shows, and the proof against the
# patched RTL decides in the end.
set eco_patterns         8192
set eco_min_ones         32

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# A new cell starts beside the cells it connects to, nets of more than
# eco_pull_fanout pins and the pins of trees aside. Fill is taken out
# within eco_window (um) of it on either side and eco_window_rows rows
# above and below, so that only new cells move into the gaps. A cell that
# finds no room within eco_max_displacement (um) gets a window twice as
# large, for up to eco_place_rounds rounds. Fill is judged by no frozen
# check, and the route stage fills the rows again.
set eco_pull_fanout      16
set eco_tree_pins        {CLK RESET_B SET_B SCD SCE}
set eco_window           10.0
set eco_window_rows      2
set eco_max_displacement 150.0
set eco_place_rounds     5

# Drive of a new cell whose output nets span more than a length (um), from
# its start point. Drive 4 beyond 60 um cleared the new cells' outputs but
# loaded the base's nets, which then had 43 more pins over the slew limit
# at the slow corner than with drive 2 alone.
set eco_drive_spans      {20.0 2}

# Drive of a new cell by the span of its output nets as placed (um), and
# the most that a cell reading a base net takes.
set eco_final_spans      {20.0 2 100.0 4}
set eco_base_drive       2

# Margin (percent) inside the slew and load limits to which the drivers of
# the changed nets are sized on placement estimates. With 30%, the base's
# own margin on its global routes, a base a22oi_1 whose net the estimates
# put under 0.525 ns was routed round to 0.771 ns on run 17d's base; with
# 40% it was sized, with 26 base drivers in all and 17 of them moved.
set eco_branch_margin    40

# A new cell at the largest drive of its family that still breaks that
# margin drives a long wire, and gets one buffer of this cell at a share
# of the way from it to its loads. At half way, an o2111ai_4 still drove
# the buffer's input at 0.89 ns at the slow corner (run 21).
set eco_long_buffer      sky130_fd_sc_hd__buf_6
set eco_long_share       0.25

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

# A pin that the base's wires shut in takes the nets of the cells within
# eco_access_reach (um) with it, twice as far each round.
set eco_access_reach     2.0
set eco_access_rounds    6
set eco_antenna_tries    3

# Further options of the ECO's detailed route. Those that only the
# place-and-route tool has are added with that tool's own files.
set eco_route_options    {}
set eco_fill_prefix      eco_fill_
