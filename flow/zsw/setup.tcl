# ----------------------------------------------------------------------
# setup.tcl  Settings of the ZSW layout, by stage
# ----------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/common.tcl

# ----------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------

set design        zsw
set netlist       $::env(ZSW_NETLIST)
set sdc_files     $::env(ZSW_SDC)
set layout_dir    $::env(LAYOUT_DIR)
set platform_dir  $::env(PLATFORM_DIR)
set views_dir     $::env(VIEWS_DIR)
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set bank_master   sky130_sram_2kbyte_1rw1r_32x512_8
set bank_lef      $views_dir/$bank_master.lef
set bank_lib      $views_dir/$bank_master.lib

# corner name, standard-cell Liberty
set corner_libs {
    slow     sky130_fd_sc_hd__ss_100C_1v60.lib
    typical  sky130_fd_sc_hd__tt_025C_1v80.lib
    fast     sky130_fd_sc_hd__ff_n40C_1v95.lib
}

set site          unithd
set cell_prefix   sky130_fd_sc_hd__
set tap_cell      sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell      sky130_fd_sc_hd__conb_1
# conb_1 and and2_0 break npc.2 beside some neighbours (two markers on
# and2_0 in the first GDS), so they are placed a site apart.
set padded_cells  {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set dont_use {
    sky130_fd_sc_hd__probe_p_*  sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*   sky130_fd_sc_hd__clkdlybuf4s*
}
set threads       8

# ----------------------------------------------------------------------
# Floorplan (core coordinates in um, die origin at 0 0)
# ----------------------------------------------------------------------

# The spine beside bank rows 0 and 1 is a routing channel whose rows hold
# taps and no cells, under a placement blockage, with met4 straps only at
# its two sides, because every wire between the south and the north
# passes it and needs nearly all of its met2 and met4 tracks. It reaches
# channel_foot_depth into the south band, where the wires from the foot
# gather. The low-density area kept free for the header ECO stands at its
# foot and eco_area_reach to either side of the spine, because the cells
# that the foot crowded beside the channel's mouth left detailed routing
# 5,300 violations there: max density in percent, height and reach.
set channel_foot_depth  40.8
set eco_area_density    40
set eco_area_height     100.0
set eco_area_reach      150.0

# Nets through the channel are over a millimetre long, and repair buffers
# them half way. The band of rows across the channel at the read gap
# between rows 0 and 1 holds those buffers, which otherwise stood in the
# read gap beside the channel and jammed its mouth.
set repeater_band_height 80.0

# Set for a layout on the outline frozen at RTL freeze, where the
# floorplan check holds utilization to its target. The delivered layout
# keeps run 8's arrangement on an outline 1.65% under run 8's (run 20),
# because no partition routed on the frozen one (runs 9 and 18), and the
# miss stands in signoff/pending.
set outline_frozen      0
set target_utilization  0.48

# The core is two banks and the spine wide, in whole sites (0.46 um), and
# the bank stack keeps its planned height. Each band is as tall as the
# cells measured at placement in its regions need at region_density. The
# south band holds the channels, the west end and the foot, less the
# channel's reach into it, and the ECO area in it holds less. The north
# band holds what the spine beside rows 2 and 3 and the write gap's share
# of the spine leave of the north's cells, within north_band_reach of the
# spine on either side, and is never less tall than north_band_min, which
# the write buses of row 3 and the pins need. The core is then rounded up
# to whole rows (2.72 um).
#
# At the target utilization the bands would total 188 um, and the south
# band could not hold its cells at any density that routes. A region
# density of 0.60, the highest that routed, gives 37.3%; at 0.64 the
# global routes left 10 gcell edges short at the spine's south mouth
# (run 20c).
#
# The gaps were cut from 40.46 and 79.46 um to 32.64 and 62.56 um, and
# the east die margin, which holds the ring and the east banks' port 1
# address wires but no pins, from 20.24 to 10.88 um (run 20b): on run
# 19's global routes no vertical cut of a read gap carried more than 80
# of its 148 horizontal tracks, nor of the write gap more than 169 of
# 327. The north band is 57.12 um, not 50: at 50 um the global routes
# asked up to 186 of its 178 horizontal tracks beside the spine (run
# 20f), and at 57.12 um at most 198 of 208 (run 20h).
set placed_cell_area    486971.0
set placed_south_area   318100.0
set placed_north_area   149400.0
set region_density      0.60
set north_band_min      57.12
set north_band_reach    500.0
set bank_width          683.1
set bank_height         416.54
set spine_width         233.22
set read_gap_height     32.64
set write_gap_height    62.56
set site_width          0.46
set row_height          2.72
set bank_halo           4.0
set die_margin_x        20.24
set die_margin_east     10.88
set die_margin_y        10.88

set core_width        [expr {2 * $bank_width + $spine_width}]
set stack_height      [expr {4 * $bank_height + 2 * $read_gap_height + $write_gap_height}]
set spine_rows        [expr {$spine_width - 2 * $bank_halo}]
set eco_withheld      [expr {$spine_width * $channel_foot_depth + \
                               ($spine_width + 2 * $eco_area_reach) * $eco_area_height * (1.0 - $eco_area_density / 100.0)}]
set south_band_height [expr {($placed_south_area / $region_density + $eco_withheld) / $core_width + $bank_halo}]
set north_spine_area  [expr {$spine_rows * (2 * $bank_height + $read_gap_height + $write_gap_height)}]
set north_band_width  [expr {$spine_width + 2 * $north_band_reach}]
set north_band_height [expr {max($north_band_min, ($placed_north_area / $region_density - $north_spine_area) / $north_band_width + $bank_halo)}]
set core_height       [expr {ceil(($south_band_height + $stack_height + $north_band_height) / $row_height) * $row_height}]
set south_band_height [expr {$core_height - $stack_height - $north_band_height}]

# bank rows: bottom edge in core y, orientation of the east and west column
set row_pitch_read  [expr {$bank_height + $read_gap_height}]
set row_pitch_write [expr {$bank_height + $write_gap_height}]
set bank_rows [list \
    0  $south_band_height                                                       R0  MY   \
    1  [expr {$south_band_height + $row_pitch_read}]                            MX  R180 \
    2  [expr {$south_band_height + $row_pitch_read + $row_pitch_write}]         R0  MY   \
    3  [expr {$south_band_height + 2 * $row_pitch_read + $row_pitch_write}]     MX  R180 \
]

# Each bank top edge is put this far above a line of the router's 6.9 um
# grid. Offsets of 2.5 um and more left the channel mouths overflowed.
set gcell_pitch         6.9
set bank_top_offset     1.0
set tap_distance        14

# placement regions: largest net that labels, smallest box and highest
# fill of a split fence (um2, share of its area), depth of the register
# boxes beside the bank pins
set label_fanout_limit  32
set split_box_min       4000.0
set split_fill_limit    0.85
set write_box_depth     19.04
set read_box_depth      8.16

# pins: layers and spacing
set pin_layer_ns    met2
set pin_layer_we    met3
set pin_pitch_ns    2.76
set pin_pitch_we    1.36

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set power_net       VPWR
set ground_net      VGND
set rail_width      0.48
set ring_width      3.0
set ring_spacing    1.7
set ring_offset     2.0
set strap4_width    1.6
set strap4_pitch    27.14
set strap5_width    1.6
set strap5_pitch    27.2
set strap_keepout   6.0
set mouth_depth     60.0

# ----------------------------------------------------------------------
# Placement, scan and reset tree
# ----------------------------------------------------------------------

set place_density       0.55
set place_max_density   0.70
set scan_chains_clk     7
set scan_chains_hclk    1
set scan_enable_fanout  32
set scan_strip_height   30.0
set reset_fanout        32
set reset_leaf_cell     sky130_fd_sc_hd__buf_4
set reset_trunk_cell    sky130_fd_sc_hd__buf_8
set reset_root_cell     sky130_fd_sc_hd__buf_12
set signal_layers       met1-met5
set clock_layers        met3-met5

# ----------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------

# Margins and wire length of the placement's repair. With 20% and no
# length, 1,635 nets stayed over 600 um at placement, and 671 nets broke
# the slew limit at the slow corner once routed, most of them single-load
# nets of repair's own buffers routed 866 to 1,609 um (runs 10 and 11).
set repair_slew_margin  40
set repair_cap_margin   40
set repair_wire_length  800
set clock_buffers       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer   sky130_fd_sc_hd__clkbuf_16
set clock_max_skew      0.15
set setup_margin        0.05
set hold_margin         0.15

# Further options of the tree builder. Those that only the place-and-route
# tool has are added with that tool's own files.
set clock_tree_options  {}

# leaves near a bank clock pin or a port register among which the
# best-timed one clocks it, and the offset from the port registers' mean
# arrival beyond which a port register moves (ns), half sign-off's bound
set leaf_choices        12
set port_skew_goal      0.25

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

# Global-route capacity reduction by layer. The channel needs nearly all
# of its met2 and met4 tracks, and the middle of the south band, where
# the crossbar inputs, the timestamp and the configuration buses meet,
# nearly all of its met1 and met3. A region adjustment would spare the
# channel, but the router also cuts the gcells on a region's edge to a
# tenth, which closed the channel's ends.
set route_adjustments {
    met1  0.10
    met2  0.10
    met3  0.05
    met4  0.05
    met5  0.10
}
set route_iterations    150

# Contacts that the cells' layouts hold and the kit's LEF abstracts leave
# out, by master, as rectangles in the cell's frame (um). The first port
# of SET_B of the set flip-flops is an li1 strip that a contact joins to
# the pin's met1 strap; the layout has that contact and the abstract does
# not. The router drew its own contact onto it, and the two made one
# contact 0.30 um long against the kit's 0.17 um (ct.1_b, on an sdfstp_2
# placed MY in run 16b and another in run 17a, and in run 17b also on an
# sdfstp_4 placed MX and an sdfstp_1 placed R180). The contact is blocked
# on every instance from global routing until the final database is
# written. The router's access via onto the strip still passed through
# the blockage on one cell in run 17d; that cell is mirrored (below).
set hidden_contacts {
    sky130_fd_sc_hd__sdfstp_1 {{6.64 1.445 6.81 1.615}}
    sky130_fd_sc_hd__sdfstp_2 {{6.64 1.445 6.81 1.615}}
    sky130_fd_sc_hd__sdfstp_4 {{6.64 1.445 6.81 1.615}}
}

# Set flip-flops that the repair stage's first round mirrors in their
# rows, routing their nets again. Through the blockage above, the
# router's access via onto SET_B's first strip of this cell still
# overlapped the cell's own contact there (ct.1_b, two markers in run
# 17d's sign-off); mirrored, the router reaches the pin from other points.
# A copy of the cell LEF with the contact changed the placement and left
# a worse layout (run 17f), and mirroring before global routing would
# route the whole block anew, so the cell turns after routing.
set mirrored_cells {
    {u_registers.threshold[7]$_DFFE_PP1P_}
}

set antenna_cell        sky130_fd_sc_hd__diode_2
set antenna_margin      30
set antenna_buffer      sky130_fd_sc_hd__buf_8
set fill_cells          {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells         {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}

# ----------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------

# Resistance of one cut of each via layer (ohm): the kit's typical values,
# those of its SPICE models (rcl1, rcvia to rcvia4), which sign-off's
# extraction also takes. The technology LEF gives the cut layers none, so
# the flow's extraction left the vias out, and the platform's estimates
# take 0.38 and 0.006 ohm for via3 and via4. Run 16i's routed clock tree
# read 0.764 ns of skew at the slow corner on the finish stage's SPEF
# (the platform's rules, no vias), 0.881 ns with the slow corner's rules
# and these values, and 1.023 ns on sign-off's own extraction.
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Extraction rules of the sign-off corners: maximum RC at the slow corner,
# nominal at the typical one and minimum RC at the fast one.
set rcx_dir             $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [list \
    slow     $rcx_dir/rules.openrcx.sky130A.max.calibre \
    typical  $rcx_dir/rules.openrcx.sky130A.nom.calibre \
    fast     $rcx_dir/rules.openrcx.sky130A.min.calibre \
]

# Slew and load are repaired with 10% in hand, because the new nets are
# judged on estimates until they are routed and extracted. Hold is
# repaired only where a round leaves it below 0, and then to 50 ps. Setup
# is repaired below 100 ps, because the stage read +0.014 ns where
# sign-off read -0.036 ns on the same layout (run 11).
set eco_slew_margin     10
set eco_cap_margin      10
set eco_setup_margin    0.10
set eco_hold_margin     0.05

# A hold cell with no pin within this reach (um) is moved back to its pins.
set hold_cell_reach     100.0

# Fences that placement splits into one region a box, joined again
# before legalization after placement.
set rejoined_fences     {foot north}

# Clock pins: the goal at the typical corner is 10% inside sign-off's
# 150 ps, on register and bank clock pins; the design limit is the SDC's
# set_max_transition.
set clock_slew_goal     0.135
set clock_sink_pins     {CLK clk0 clk1}
set design_slew_limit   0.75

# Drivers of nets over the slew limit on the global routes are sized up
# one drive strength a pass, for at most size_passes passes, with
# route_slew_margin percent in hand, since the extracted routes load them
# more than the global routes' estimate (run 15b: 543 pins over at global
# routing and 893 once routed). Tie cells, delay cells and diodes keep
# their size. In run 16b this sized 1,426 drivers, most of them in the
# first pass, and the repair stage then found 97 pins over at the slow
# corner, where it had found 893 in run 15b. With 30% in hand on run
# 20h's layout the repair stage found 128 pins over and its sizing round
# left 36; with 40% it found 56 and left 3 (run 20i).
set size_passes         4
set route_slew_margin   40
set eco_fixed_cells {
    sky130_fd_sc_hd__conb_*     sky130_fd_sc_hd__dlygate*   sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__diode_*    sky130_fd_sc_hd__clkdlybuf*
}

# A sizing round after routing as well, with eco_slew_margin in hand,
# which then buffers the nets whose drivers are at the largest size. Its
# route did not close on run 15b's layout, where it sized 448 drivers and
# the route of their 768 nets ended with 1,533 violations (run 16a), nor
# on run 16b's, where it sized 54 drivers, added 65 buffers and still had
# 54 violations at the spine's west edge after 17 minutes (run 16c). With
# the vias' resistance in the estimates, the global routes' sizing left 46
# pins over at the slow corner (run 17a), and the round sized 19 drivers,
# buffered 7 nets with 13 buffers, and its route closed with none (17b).
# On run 20i's layout the round left 3 pins over at the slow corner, on
# the nets of buffers that it had added itself, and a second round took
# those. On run 22's layout the second round's antenna buffers joined the
# full fences of the bank ports' registers, the legalizer carried them up
# to 690 um away, their new wires broke the rule again in every pass, and
# the route stopped with 4 violations and 57 antenna nets, so one round is
# made. It leaves 36 pins over at the slow corner.
set eco_size_round      1

# On run 22's layout the extracted wires left setup at -0.417 ns after
# the route (the claim arbiter's held bits and the readout's rd_data
# registers, both -0.02 ns on the global routes), so a last round sizes
# the cells of the paths below the setup margin.
set eco_setup_round     1

# With the small buffers, repair strung chains of up to 14 of them along
# the long nets and took functional setup from -0.07 to -1.50 ns, so it
# may use only the larger ones.
set eco_small_buffers {
    sky130_fd_sc_hd__buf_1     sky130_fd_sc_hd__buf_2     sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__clkbuf_1  sky130_fd_sc_hd__clkbuf_2  sky130_fd_sc_hd__clkbuf_4
}

# Repair rounds after the moves round, each routed and extracted before
# the next, and rounds of antenna buffers after each detailed route. The
# detailed route has no time limit, so that the stage gives the same
# layout at the same thread count. None by default: on run 10's layout the
# repair round needed 394 antenna buffers after its route, left 14
# antenna nets and stopped on the region check (run 13); on run 8's layout
# it cost 36 ps of setup (run 11).
set eco_rounds          0
set eco_antenna_rounds  3
